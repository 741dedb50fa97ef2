| part | arc / pin | extraction delay | repair delay | difference |
|---|---|---:|---:|---:|
| launch | `clock clk (rise edge)` | 0.000 | | |
| launch | `clock source latency` | 0.000 | | |
| launch | `^ clk (in)` | 7.242 | | |
| launch | `^ clk_trunk_buffer_0/A (BUFx16f_ASAP7_75t_SL)` | 0.000 | | |
| launch | `^ clk_trunk_buffer_0/Y (BUFx16f_ASAP7_75t_SL)` | 20.488 | | |
| launch | `^ clk_trunk_buffer_1/A (BUFx16f_ASAP7_75t_SL)` | 16.383 | | |
| launch | `^ clk_trunk_buffer_1/Y (BUFx16f_ASAP7_75t_SL)` | 24.246 | | |
| launch | `^ clk_trunk_buffer_2/A (BUFx16f_ASAP7_75t_SL)` | 8.401 | | |
| launch | `^ clk_trunk_buffer_2/Y (BUFx16f_ASAP7_75t_SL)` | 24.923 | | |
| launch | `^ clkbuf_2_1__f_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | 6.673 | | |
| launch | `^ clkbuf_2_1__f_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | 24.661 | | |
| launch | `^ clkbuf_leaf_1_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | 6.203 | | |
| launch | `^ clkbuf_leaf_1_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | 23.095 | | |
| launch | `^ clkbuf_leaf_10_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | 4.917 | | |
| launch | `^ clkbuf_leaf_10_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | 21.586 | | |
| launch | `^ clkbuf_leaf_42_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | 3.472 | | |
| launch | `^ clkbuf_leaf_42_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | 19.247 | | |
| launch | `^ g_cluster[1].u_streams.g_context[6].u_tail_gate.u_icg/CLK (ICGx6p67DC_ASAP7_75t_L)` | 0.913 | | |
| launch | `^ g_cluster[1].u_streams.g_context[6].u_tail_gate.u_icg/GCLK (ICGx6p67DC_ASAP7_75t_L)` | 20.926 | | |
| launch | `^ clkbuf_leaf_1__025649_/A (BUFx6f_ASAP7_75t_SL)` | 1.382 | | |
| launch | `^ clkbuf_leaf_1__025649_/Y (BUFx6f_ASAP7_75t_SL)` | 23.384 | | |
| launch | `^ g_cluster[1].u_streams.g_context[6].tail_first_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)` | 2.383 | | |
| data | `v input external delay` | 0.000 | 0.000 | +0.000 |
| data | `v flt3_data[133] (in)` | 2.580 | 2.510 | -0.070 |
| data | `v hold17616/A (BUFx2_ASAP7_75t_R)` | 0.000 | 0.070 | +0.070 |
| data | `v hold17616/Y (BUFx2_ASAP7_75t_R)` | 28.921 | 28.922 | +0.001 |
| data | `v rebuffer7979/A (BUFx24_ASAP7_75t_R)` | 0.055 | 0.055 | +0.000 |
| data | `v rebuffer7979/Y (BUFx24_ASAP7_75t_R)` | 37.985 | 37.983 | -0.002 |
| data | `v g_cluster[3].u_intake.g_entry[2].data_q[133]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)` | 10.150 | 10.147 | -0.003 |
| capture | `clock clk (rise edge)` | 0.000 | 0.000 | +0.000 |
| capture | `clock source latency` | 0.000 | 0.000 | +0.000 |
| capture | `^ clk (in)` | 10.325 | 9.916 | -0.409 |
| capture | `^ clk_trunk_buffer_0/A (BUFx16f_ASAP7_75t_SL)` | 0.000 | 0.402 | +0.402 |
| capture | `^ clk_trunk_buffer_0/Y (BUFx16f_ASAP7_75t_SL)` | 23.417 | 23.446 | +0.029 |
| capture | `^ clk_trunk_buffer_1/A (BUFx16f_ASAP7_75t_SL)` | 18.901 | 18.898 | -0.003 |
| capture | `^ clk_trunk_buffer_1/Y (BUFx16f_ASAP7_75t_SL)` | 27.114 | 27.101 | -0.013 |
| capture | `^ clk_trunk_buffer_2/A (BUFx16f_ASAP7_75t_SL)` | 9.866 | 9.866 | +0.000 |
| capture | `^ clk_trunk_buffer_2/Y (BUFx16f_ASAP7_75t_SL)` | 28.142 | 28.153 | +0.011 |
| capture | `^ clkbuf_2_2_0_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | 9.729 | 9.723 | -0.006 |
| capture | `^ clkbuf_2_2_0_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | 25.975 | 25.964 | -0.011 |
| capture | `^ clkbuf_3_5__f_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | 5.342 | 5.339 | -0.003 |
| capture | `^ clkbuf_3_5__f_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | 23.587 | 23.592 | +0.005 |
| capture | `^ clkbuf_4_6__f_clk_trunk_2/A (BUFx6f_ASAP7_75t_SL)` | 9.215 | 9.213 | -0.002 |
| capture | `^ clkbuf_4_6__f_clk_trunk_2/Y (BUFx6f_ASAP7_75t_SL)` | 19.864 | 19.861 | -0.003 |
| capture | `^ clkbuf_leaf_55_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | 0.271 | 0.271 | +0.000 |
| capture | `^ clkbuf_leaf_55_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | 21.984 | 21.973 | -0.011 |
| capture | `^ g_cluster[3].u_intake.g_entry[2].u_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_L)` | 3.925 | 3.923 | -0.002 |
| capture | `^ g_cluster[3].u_intake.g_entry[2].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)` | 26.909 | 26.896 | -0.013 |
| capture | `^ clkbuf_leaf_2__025539_/A (BUFx8_ASAP7_75t_SL)` | 4.463 | 4.461 | -0.002 |
| capture | `^ clkbuf_leaf_2__025539_/Y (BUFx8_ASAP7_75t_SL)` | 38.843 | 38.817 | -0.026 |
| capture | `^ g_cluster[3].u_intake.g_entry[2].data_q[133]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)` | 2.234 | 2.234 | +0.000 |
| capture | `clock uncertainty` | 8.000 | 8.000 | +0.000 |
| capture | `clock reconvergence pessimism` | 0.000 | 0.000 | +0.000 |
| capture | `library hold time` | 5.352 | 5.385 | +0.033 |
| launch | `clock clk (rise edge)` | | 0.000 | |
| launch | `clock source latency` | | 0.000 | |
| launch | `^ clk (in)` | | 6.962 | |
| launch | `^ clk_trunk_buffer_0/A (BUFx16f_ASAP7_75t_SL)` | | 0.277 | |
| launch | `^ clk_trunk_buffer_0/Y (BUFx16f_ASAP7_75t_SL)` | | 20.510 | |
| launch | `^ clk_trunk_buffer_1/A (BUFx16f_ASAP7_75t_SL)` | | 16.381 | |
| launch | `^ clk_trunk_buffer_1/Y (BUFx16f_ASAP7_75t_SL)` | | 24.236 | |
| launch | `^ clk_trunk_buffer_2/A (BUFx16f_ASAP7_75t_SL)` | | 8.399 | |
| launch | `^ clk_trunk_buffer_2/Y (BUFx16f_ASAP7_75t_SL)` | | 24.933 | |
| launch | `^ clkbuf_2_3_0_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | | 8.534 | |
| launch | `^ clkbuf_2_3_0_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | | 19.410 | |
| launch | `^ clkbuf_3_7__f_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | | 4.132 | |
| launch | `^ clkbuf_3_7__f_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | | 19.994 | |
| launch | `^ clkbuf_leaf_33_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | | 3.713 | |
| launch | `^ clkbuf_leaf_33_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | | 22.970 | |
| launch | `^ clkbuf_leaf_62_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | | 1.465 | |
| launch | `^ clkbuf_leaf_62_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | | 20.415 | |
| launch | `^ g_cluster[3].u_streams.g_context[14].u_head_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_L)` | | 0.786 | |
| launch | `^ g_cluster[3].u_streams.g_context[14].u_head_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)` | | 22.520 | |
| launch | `^ clkbuf_leaf_2__025549_/A (BUFx6f_ASAP7_75t_SL)` | | 1.577 | |
| launch | `^ clkbuf_leaf_2__025549_/Y (BUFx6f_ASAP7_75t_SL)` | | 21.864 | |
| launch | `^ g_cluster[3].u_streams.g_context[14].head_page_q[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)` | | 1.895 | |

extraction: launch reference arrival 260.525, data arrival 340.217, data path 79.692, required 323.458

repair: launch reference arrival 250.973, data arrival 330.660, data path 79.687, required 323.437
