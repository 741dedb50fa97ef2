..
   ---------------------------------------------------------------------------
   12_models_release_1_2.rst   Timing models that hold sign-off's margins
   ---------------------------------------------------------------------------

==========================================
Timing models that hold sign-off's margins
==========================================

1 Cause
=======

Release 1.1 handed off Liberty models whose port times lay below sign-off's
own port paths, and its views check explained only part of the difference.
Two causes were found in short sessions on release 1.1's views of ``pri``
at SS (22 December 2026).

The model writer sets the constraints' derates aside. The SS model was
written three times from the same constraints, once with their derates of
0.95 and 1.05, once with every ``set_timing_derate`` line removed, and once
with 0.5 and 1.5. The three files are byte for byte the same, and equal to
the release 1.1 model (SHA-256 ``e51a4a6f1f98cd35...`` each).

The writer also times each input from an ideal ramp at the pin, where
sign-off drives the pin with a BUFx2. The table below traces the falling
hold time of ``flt1_data[96]``, one of the worst ports of release 1.1's
check, from sign-off's path to the model's value. Sign-off's path gives
the capturing register's clock 280.39 ps late (10.20 ps of it the clock
port's driver), the data 268.53 ps at the port's first load after its
33.54 ps driver, and 403.01 ps at the register. Sign-off's hold time at the
block's pins is therefore 137.91 ps, and the model's is 102.57 ps.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Term
     - ps
     - Model's time
   * - Sign-off's hold time at the pins, less uncertainty and drivers
     -
     - 137.91
   * - Late derate on the capturing clock from the clock pin (270.19 against
       257.33)
     - -12.86
     - 125.05
   * - Early derate on the data path from the first load (134.48 against
       141.56)
     - -7.08
     - 117.97
   * - Port net timed from an ideal ramp: 7.71 ps of wire delay and a
       97.8 ps slew at the first load, against 0.00 ps and 77.9 ps driven
     - -15.65
     - 102.32
   * - Clock pin from an ideal ramp (257.74 against 257.33) and library hold
       at the slower slew (2.04 against 2.19)
     - +0.25
     - 102.57

The lines below are from the two sessions' reports, first as sign-off times
it and then in the model's conditions without derates.

.. code-block:: text

   sign-off:
      2.59   24.94   10.20   10.20 ^ clk (in)
            39.80    2.42  280.39 ^ g_cluster[1].u_intake.g_entry[1].data_q[96]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                     0.00  235.00 v input external delay
     11.39   72.48   33.54  268.53 v flt1_data[96] (in)
            77.90    0.00  268.53 v rebuffer1796/A (INVx1_ASAP7_75t_R)
      6.59  110.96   69.65  338.18 ^ rebuffer1796/Y (INVx1_ASAP7_75t_R)
                     0.00  288.39   clock reconvergence pessimism
                     2.19  290.58   library hold time
   model:
     11.39   73.33    0.00  240.93 v flt1_data[96] (in)
            97.76    7.71  248.63 v rebuffer1796/A (INVx1_ASAP7_75t_R)
      6.59  115.94   80.02  328.65 ^ rebuffer1796/Y (INVx1_ASAP7_75t_R)
            39.80    2.30  257.74 ^ g_cluster[1].u_intake.g_entry[1].data_q[96]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                     2.04  267.78   library hold time

The about 10 ps of input hold that release 1.1 left unexplained is mostly
the ideal ramp. Release 1.1's derivation had no term for it (its trial put
it at about 8 ps on long port nets), and it estimated the derate's share
from the model's own path. The other candidates were ruled out on this
path. Sign-off counts the hold budget
from the reference register's derated early arrival (235.00 ps, against its
255.11 ps mean), which the derivation already held, input paths get no
clock reconvergence credit (0.00 ps above), and the port's early and late
transitions differ by under 1.3 ps (95.4 and 96.7 ps rising, 72.5 and
73.3 ps falling).

2 Change
========

The writer cannot apply the derates, so each arc is raised to a figure
derived per port from sign-off's own timing. The functional constraint
session of each corner (``flow/7_2_sdc.tcl``), which times as sign-off
does, now writes the worst slack and arrival of every port, edge and check
at the port's loads, where the timer has added the driving cell, and the
clock ports' arrivals at their loads. On the 30 inputs with the largest
loads, the wire delay after the driver was 0.000 ps at SS in that session,
so a load's arrival is the port's. ``scripts/model_margins.py`` raises each
setup, hold and late clock-to-output arc of the writer's model to that
port's figure, less the external drivers, and writes an early model whose
clock-to-output tables take the early figure (integration notes,
section 8.3). The model's SDC now gives every input its early and late
transitions, although with the raised arcs this changes no hand-off time.

The writer indexes an output's clock-to-output tables by the driving
cell's whole load, the block's own output net included, and gives the pin
that net's capacitance. OpenSTA adds a pin's capacitance to the load, and a
tool that does not reads such a table at too small a load. On the views of
``pri_eco`` at SS the two readings differed by up to 57.8 ps, at
``pcie_req_data[84]`` with a 17.4 fF output net. The output tables are now
read again at every index plus the pin's load, and the output pins carry no
capacitance, so every tool reads them at the chip's load alone.

The views check now bounds each arc by sign-off's figure alone. Sign-off's
worst slack of the port comes from its own table, and the arrivals from the
views session. Two new items hold that session to sign-off: the session's
per-port slacks against sign-off's table within 0.01 ps (``port_slacks``)
and its clock arrivals against the clock drivers of sign-off's path reports
within half their 0.1 ps step (``clock_drivers``). A model time below its
figure by more than the 1 fs step of sign-off's table fails. An arc more
than 1 ps above its figure is counted as margin given away, which fails
nothing because the integration notes set no limit on it. The early
clock-to-output is a new item at each corner. The Liberty estimate of the
data driver, the derate terms and the reference spread are gone from the
check.

3 Models against sign-off
=========================

The table below gives the smallest and largest model time minus sign-off's
figure, in ps, and for the early clock-to-output sign-off's figure minus the
model. The 1.1 rows come from this release's check, run on the views that
this work built from release 1.1's databases, against release 1.1's
sign-off, with release 1.1's model files in place of the new ones. Those
models have no early file, so their late table stands in both clock
columns. The 1.2 rows come from the views checks of ``make release``
(runs/, Release 1.2 from a clean checkout), whose layouts and sign-off
equal release 1.1's. A 0.00 stands for differences of under 0.001 ps
below the figure, within the 1 fs step of sign-off's table.

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 17 17 18 18

   * - Level
     - Corner
     - Models
     - Input setup
     - Input hold
     - Clock to output
     - Early clock to output
   * - ``pri``
     - SS
     - 1.1
     - -33.93 to +37.30
     - -35.34 to -9.07
     - -30.11 to -13.74
     - -51.61 to -21.90
   * - ``pri``
     - SS
     - 1.2
     - 0.00 to +69.28
     - 0.00 to +0.01
     - 0.00 to +0.01
     - 0.00 to +0.01
   * - ``pri``
     - TT
     - 1.1
     - -23.24 to +25.60
     - -29.38 to -6.28
     - -24.44 to -9.25
     - -36.48 to -15.26
   * - ``pri``
     - TT
     - 1.2
     - 0.00 to +47.77
     - 0.00 to +0.11
     - 0.00 to +0.01
     - 0.00 to +0.01
   * - ``pri``
     - FF
     - 1.1
     - -17.19 to +14.79
     - -24.11 to -4.74
     - -21.95 to -6.80
     - -27.89 to -11.17
   * - ``pri``
     - FF
     - 1.2
     - 0.00 to +31.31
     - 0.00 to +0.01
     - 0.00 to +0.01
     - 0.00 to +0.01
   * - ``pri_eco``
     - SS
     - 1.1
     - -35.85 to +35.90
     - -38.60 to +21.39
     - -31.57 to -13.32
     - -56.39 to -22.58
   * - ``pri_eco``
     - SS
     - 1.2
     - 0.00 to +68.90
     - 0.00 to +33.36
     - 0.00 to +0.01
     - 0.00 to +0.01
   * - ``pri_eco``
     - TT
     - 1.1
     - -25.04 to +33.06
     - -31.52 to +11.81
     - -25.41 to -9.01
     - -39.41 to -15.70
   * - ``pri_eco``
     - TT
     - 1.2
     - 0.00 to +56.20
     - 0.00 to +20.22
     - 0.00 to +0.01
     - 0.00 to +0.01
   * - ``pri_eco``
     - FF
     - 1.1
     - -18.87 to +23.40
     - -26.39 to +6.43
     - -22.74 to -6.66
     - -29.65 to -11.44
   * - ``pri_eco``
     - FF
     - 1.2
     - 0.00 to +40.81
     - 0.00 to +12.89
     - 0.00 to +0.01
     - 0.00 to +0.01

Every arc now lies at or above its figure. The largest setup and hold
figures above sign-off belong to ``hrst_n``, whose worst endpoint lists
another start in sign-off's table, so that table gives ``hrst_n`` a slack
31 to 69 ps higher than the session finds. The model takes the session's.

4 Bad inputs
============

The existing bad inputs still fail, and the new one fails on exactly the
port it changes (views of the release run, runs/, Release 1.2 from a clean
checkout).

5 Open
======

``rst_n`` keeps the writer's setup arc, which a set_max_delay bounds in
sign-off, and the chip must keep the mode files' bound instead. The models
are written in the functional mode only. The joint model of the ECO's
repair (runs/, ECO of release 1.1, section 3) is not part of sign-off, and
the models follow sign-off.
