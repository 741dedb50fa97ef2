| part | arc / pin | extraction delay | repair delay | difference |
|---|---|---:|---:|---:|
| launch | `clock clk (rise edge)` | 0.000 | | |
| launch | `clock source latency` | 0.000 | | |
| launch | `^ clk (in)` | 4.055 | | |
| launch | `^ clk_trunk_buffer_0/A (BUFx16f_ASAP7_75t_SL)` | 0.000 | | |
| launch | `^ clk_trunk_buffer_0/Y (BUFx16f_ASAP7_75t_SL)` | 12.040 | | |
| launch | `^ clk_trunk_buffer_1/A (BUFx16f_ASAP7_75t_SL)` | 16.246 | | |
| launch | `^ clk_trunk_buffer_1/Y (BUFx16f_ASAP7_75t_SL)` | 15.471 | | |
| launch | `^ clk_trunk_buffer_2/A (BUFx16f_ASAP7_75t_SL)` | 8.303 | | |
| launch | `^ clk_trunk_buffer_2/Y (BUFx16f_ASAP7_75t_SL)` | 15.131 | | |
| launch | `^ clkbuf_2_1__f_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | 6.663 | | |
| launch | `^ clkbuf_2_1__f_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | 13.810 | | |
| launch | `^ clkbuf_leaf_1_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | 6.186 | | |
| launch | `^ clkbuf_leaf_1_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | 13.167 | | |
| launch | `^ clkbuf_leaf_10_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | 5.178 | | |
| launch | `^ clkbuf_leaf_10_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | 12.735 | | |
| launch | `^ clkbuf_leaf_42_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | 3.813 | | |
| launch | `^ clkbuf_leaf_42_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | 12.147 | | |
| launch | `^ g_cluster[1].u_streams.g_context[6].u_tail_gate.u_icg/CLK (ICGx6p67DC_ASAP7_75t_L)` | 1.106 | | |
| launch | `^ g_cluster[1].u_streams.g_context[6].u_tail_gate.u_icg/GCLK (ICGx6p67DC_ASAP7_75t_L)` | 11.213 | | |
| launch | `^ clkbuf_leaf_1__025649_/A (BUFx6f_ASAP7_75t_SL)` | 1.482 | | |
| launch | `^ clkbuf_leaf_1__025649_/Y (BUFx6f_ASAP7_75t_SL)` | 12.918 | | |
| launch | `^ g_cluster[1].u_streams.g_context[6].tail_first_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)` | 2.602 | | |
| data | `v input external delay` | 0.000 | 0.000 | +0.000 |
| data | `v flt3_data[133] (in)` | 1.377 | 1.297 | -0.080 |
| data | `v hold17616/A (BUFx2_ASAP7_75t_R)` | 0.000 | 0.080 | +0.080 |
| data | `v hold17616/Y (BUFx2_ASAP7_75t_R)` | 13.727 | 13.729 | +0.002 |
| data | `v rebuffer7979/A (BUFx24_ASAP7_75t_R)` | 0.070 | 0.070 | +0.000 |
| data | `v rebuffer7979/Y (BUFx24_ASAP7_75t_R)` | 17.921 | 17.923 | +0.002 |
| data | `v g_cluster[3].u_intake.g_entry[2].data_q[133]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)` | 9.844 | 9.842 | -0.002 |
| capture | `clock clk (rise edge)` | 0.000 | 0.000 | +0.000 |
| capture | `clock source latency` | 0.000 | 0.000 | +0.000 |
| capture | `^ clk (in)` | 5.501 | 5.013 | -0.488 |
| capture | `^ clk_trunk_buffer_0/A (BUFx16f_ASAP7_75t_SL)` | 0.000 | 0.485 | +0.485 |
| capture | `^ clk_trunk_buffer_0/Y (BUFx16f_ASAP7_75t_SL)` | 13.597 | 13.604 | +0.007 |
| capture | `^ clk_trunk_buffer_1/A (BUFx16f_ASAP7_75t_SL)` | 18.709 | 18.706 | -0.003 |
| capture | `^ clk_trunk_buffer_1/Y (BUFx16f_ASAP7_75t_SL)` | 17.255 | 17.251 | -0.004 |
| capture | `^ clk_trunk_buffer_2/A (BUFx16f_ASAP7_75t_SL)` | 9.752 | 9.750 | -0.002 |
| capture | `^ clk_trunk_buffer_2/Y (BUFx16f_ASAP7_75t_SL)` | 16.966 | 16.986 | +0.020 |
| capture | `^ clkbuf_2_2_0_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | 9.915 | 9.913 | -0.002 |
| capture | `^ clkbuf_2_2_0_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | 15.153 | 15.161 | +0.008 |
| capture | `^ clkbuf_3_5__f_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | 5.392 | 5.389 | -0.003 |
| capture | `^ clkbuf_3_5__f_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | 13.550 | 13.560 | +0.010 |
| capture | `^ clkbuf_4_6__f_clk_trunk_2/A (BUFx6f_ASAP7_75t_SL)` | 9.234 | 9.232 | -0.002 |
| capture | `^ clkbuf_4_6__f_clk_trunk_2/Y (BUFx6f_ASAP7_75t_SL)` | 12.227 | 12.228 | +0.001 |
| capture | `^ clkbuf_leaf_55_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | 0.325 | 0.325 | +0.000 |
| capture | `^ clkbuf_leaf_55_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | 12.726 | 12.746 | +0.020 |
| capture | `^ g_cluster[3].u_intake.g_entry[2].u_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_L)` | 4.270 | 4.272 | +0.002 |
| capture | `^ g_cluster[3].u_intake.g_entry[2].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)` | 13.718 | 13.736 | +0.018 |
| capture | `^ clkbuf_leaf_2__025539_/A (BUFx8_ASAP7_75t_SL)` | 4.423 | 4.424 | +0.001 |
| capture | `^ clkbuf_leaf_2__025539_/Y (BUFx8_ASAP7_75t_SL)` | 22.640 | 22.633 | -0.007 |
| capture | `^ g_cluster[3].u_intake.g_entry[2].data_q[133]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)` | 2.440 | 2.440 | +0.000 |
| capture | `clock uncertainty` | 8.000 | 8.000 | +0.000 |
| capture | `clock reconvergence pessimism` | 0.000 | 0.000 | +0.000 |
| capture | `library hold time` | 2.295 | 2.291 | -0.004 |
| launch | `clock clk (rise edge)` | | 0.000 | |
| launch | `clock source latency` | | 0.000 | |
| launch | `^ clk (in)` | | 3.702 | |
| launch | `^ clk_trunk_buffer_0/A (BUFx16f_ASAP7_75t_SL)` | | 0.351 | |
| launch | `^ clk_trunk_buffer_0/Y (BUFx16f_ASAP7_75t_SL)` | | 12.046 | |
| launch | `^ clk_trunk_buffer_1/A (BUFx16f_ASAP7_75t_SL)` | | 16.243 | |
| launch | `^ clk_trunk_buffer_1/Y (BUFx16f_ASAP7_75t_SL)` | | 15.467 | |
| launch | `^ clk_trunk_buffer_2/A (BUFx16f_ASAP7_75t_SL)` | | 8.302 | |
| launch | `^ clk_trunk_buffer_2/Y (BUFx16f_ASAP7_75t_SL)` | | 15.147 | |
| launch | `^ clkbuf_2_3_0_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | | 8.869 | |
| launch | `^ clkbuf_2_3_0_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | | 11.880 | |
| launch | `^ clkbuf_3_7__f_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | | 4.155 | |
| launch | `^ clkbuf_3_7__f_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | | 11.751 | |
| launch | `^ clkbuf_leaf_33_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | | 3.783 | |
| launch | `^ clkbuf_leaf_33_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | | 13.875 | |
| launch | `^ clkbuf_leaf_62_clk_trunk_2/A (BUFx12f_ASAP7_75t_SL)` | | 1.756 | |
| launch | `^ clkbuf_leaf_62_clk_trunk_2/Y (BUFx12f_ASAP7_75t_SL)` | | 12.606 | |
| launch | `^ g_cluster[3].u_streams.g_context[14].u_head_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_L)` | | 0.948 | |
| launch | `^ g_cluster[3].u_streams.g_context[14].u_head_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)` | | 11.789 | |
| launch | `^ clkbuf_leaf_2__025549_/A (BUFx6f_ASAP7_75t_SL)` | | 1.666 | |
| launch | `^ clkbuf_leaf_2__025549_/Y (BUFx6f_ASAP7_75t_SL)` | | 12.127 | |
| launch | `^ g_cluster[3].u_streams.g_context[14].head_page_q[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)` | | 2.113 | |

extraction: launch reference arrival 174.268, data arrival 217.207, data path 42.939, required 218.089

repair: launch reference arrival 168.575, data arrival 211.517, data path 42.942, required 218.143
