===================================================
Run 22: candidate of release 1.2
===================================================

Run 22 is ``make signoff`` in a clean clone of commit 52e76d8, cloned
beside the lock, at 8 flow threads: the first whole flow with the clock
tree of release 1.2 (section 11.1 of the Specification) and the ECO that
repairs antennas after its rounds instead of after every reroute. Its
flow ran from 02:37 to 05:32 on the session's clock, 2 h 55 min. The sign-off
command could not end within the session, so ``make signoff`` was
stopped once the ECO stage had streamed its GDS, before the hand-off
views, and the sign-off groups whose figures the record check compares
ran on the ECO views with ``--record``, beside the project's power and
chip-select scripts.

1. Stages
=========

The tree stage repeated run 21's trial F exactly (287 delay cells,
largest lateness +0.308 ns, setup +0.310 ns after repair). The stages
took the times below.

=================== ======== =============================================================
Stage               Minutes  Figures
=================== ======== =============================================================
Synthesis to PDN    2
Placement           8
Clock tree          9        of which 1.6 minutes in the string passes and 1.6 in the
                             port passes
Global route        13       overflow 0, setup +0.118 ns after repair (run 20: +0.102)
Detailed route      69       0 violations, with the stage's own antenna rounds
Final               2        setup -0.231 ns with its extraction (run 19: -0.342)
ECO                 70       setup +0.061 ns, hold +0.114 / +0.076 ns with its extraction
=================== ======== =============================================================

The ECO repaired and rerouted as below. The antenna rounds now follow
the two repair rounds and the electrical checks instead of every reroute.

=================== ======================================== ======= =======
Step                Repair                                   Nets    Minutes
=================== ======================================== ======= =======
Round 1             336 cells added, 49 resized or moved      784     10.6
Round 2             33 cells added, 3 resized or moved       72      7.7
Antenna rounds      after the repair rounds                  --      8.8, 5.1
Electrical check 1  15 drivers sized up, 2 buffered          63      9.4
Electrical check 2  1 driver sized up                        2       6.5
Antenna rounds      after the checks                         --      7.5, 5.3
=================== ======================================== ======= =======


2. Clock tree
=============

The delay passes rebuilt 146 strings of 717 buf_16 as 287 delay cells
and drivers, and sized 1,678 leaf buffers to 1,623 buf_4 and 55 buf_8.
The own clock report on the ECO database with the ECO's extraction
(``make clock-report-signed``) reads:

=========== ======= ======== ======== ======== ===============
Clock       Corner  Minimum  Mean     Maximum  Port registers
                                               from the mean
=========== ======= ======== ======== ======== ===============
clk         slow    3.924    4.832    6.319    0.435
clk         fast    1.568    1.898    2.455    0.195
clk_bus     slow    1.440    1.868    2.070    0.326
clk_bus     fast    0.540    0.700    0.780    0.117
=========== ======= ======== ======== ======== ===============

The branch means of clk at the slow corner run from 4.223 ns (bank 10)
to 5.498 ns (bank 6); the shared branch reads 4.837 ns. Release 1.1's
signed database read 5.168 ns and 2.034 ns, so the mean insertion delay
is now within the 5.0 ns budget of section 11.1 of the Specification.
The clock takes 760 mm of wire (``clock_layers.py`` on the ECO DEF),
none of it on Metal4 over a bank and 0.56 mm on Metal5.

The project's power scripts on the ECO netlist and extraction read:

========== ============ ============ ========== ==========
Workload   Cells (mW)   Clock (mW)   Ratio      Limit
========== ============ ============ ========== ==========
Full       50.721       32.184       100.00%
Idle       4.156        3.408        8.19%      15%
Quarter    20.307       13.877       40.04%     45%
========== ============ ============ ========== ==========

Release 1.1 read 66.682, 7.367 and 27.552 mW with 48.111 mW of clock at
full load, so full load falls by 23.9%. Gated flip-flops stay at 98.22%,
and utilization reads 53.04% at the floorplan and 56.66% with every
cell (release 1.1: 57.76%).

.. image:: 22_route.png

.. image:: 22_clock_tree.png

The pictures are drawn by ``make picture PICTURE_STAGE=5_2_route`` (the
routed database before fill) and ``make clock-picture`` (the ECO
database, clock nets from driver to load) in run 22's clone.

3. Sign-off groups and own scripts
==================================

``signoff run signoff/vcat_ddc.toml --only
slack,clocks,electrical,power,placement --record`` ran on the ECO views
(``build/signoff/record``) and gave the groups below.

::

    PASS  placement    3 of 3 items passed, 60 s
    PASS  electrical   19 of 19 items passed, 441 s
    PASS  slack        36 of 36 items passed, 441 s
    PASS  clocks       16 of 16 items passed, 580 s
    PASS  power        4 of 4 items passed, 1341 s

It recorded power_mw 50.487 (release 1.1: 66.394), port_skew_ns 0.414,
clock_slew_ps 136.3, clock_latency_ns 4.602, setup_slack_ns 0.0547
(recovery included), hold_slack_ns 0.0759 and cell_area_um2 1,233,823,
now in ``runs/signoff.csv``.

Its worst figures by check, from the timer's tables:

============================ ============ ================================
Check                        Slack (ns)   Endpoint
============================ ============ ================================
Setup, func, slow            +0.125       u_xbar_out.out_data[11]
Recovery, func, slow         +0.055       u_regs.overrun_count[95]
Hold, func and shift, fast   +0.076       u_h4_extract.g_state[8].stored[70]
Removal, func, fast          +0.212       u_regs.read_word[501]
============================ ============ ================================

Release 1.1 signed off at +0.136 ns setup, +0.117 ns recovery and
+0.038 ns hold. Hold and removal keep their margin, and setup loses
0.011 ns. Recovery loses 0.062 ns: rst_n reaches the 701 flip-flops of
the register file through 3.03 ns of buffering, counted from the input
budget of 5.3 ns after the register nearest the mean (4.832 ns), and
u_regs.overrun_count[95] is clocked 0.47 ns before that mean, near the
early edge of the port registers' window, which the port step allows up
to 0.5 ns. In release 1.1 the register file's registers stood nearer the
mean. The recovery margin is therefore the lower figure of this
candidate, and its cause is the port registers' spread.

4. Whole sign-off run on the views
==================================

In the next session, ``signoff run signoff/vcat_ddc.toml -j 6
--record`` ran on the same ECO views in run 22's clone (commit 52e76d8,
with ``runs/signoff.csv`` of commit 84fa804 put in first), while run
23's flow ran beside it, and took 91 minutes. It ended::

    SIGNOFF PASS vcat_ddc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock group passed (3 of 3). DRC ran 590 rules of the kit's main deck
with no marker; LVS compared 925,111 instances, 70,776 nets and 272
ports; the gate-level group passed 16 of 16 runs on the synthesized and
final netlists; the mutants 27 of 30 (control 18 of 20); static IR drop
read 0.581% on VDD (6.97 mV) and 0.612% on VSS (7.34 mV), at most 1.6%;
antennas, routing (0 violations, 6.94 m of wire) and the exceptions
group passed. Against the figures recorded before it, the run moved
excepted_endpoints from 935 to 925, timed_endpoints from 51,925 to
51,922 and wire_length_um from 7.033 to 6.936 m, all within the record
check's 2%; its 23 figures now stand in ``runs/signoff.csv``.

5. Not checked
==============

* The hand-off views and the hand-off timing check were not built, and
  the project's scan, reset and BIST scripts did not run on this
  netlist; they are left to the release run. The whole sign-off run of
  section 4 ran only in the next session.
* The ECO took 70 minutes against run 20's 97, on a machine shared in
  both runs. Run 22 spent 26.7 minutes in four antenna rounds, where run
  20 ran eight, two after each of its four reroutes (7.4 and 6.0 minutes
  after the first); their total was not read from run 20's log.
