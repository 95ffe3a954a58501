=====================================================
Run 23: release 1.2, make signoff from a clean clone
=====================================================

Run 23 is the release run of release 1.2: ``make signoff
FLOW_THREADS=8 JOBS=8`` in a clean clone of commit 84fa804, cloned
beside the lock, with an empty build folder, started at 06:23:50 on the
session's clock. Commit 84fa804 holds the flow of run 22 (its flow
inputs equal commit 52e76d8's) and run 22's recorded figures. Each time
its sign-off step began (at 84fa804, and again at 038e4e0, section 3),
``signoff run signoff/vcat_ddc.toml --release -j 6`` was started beside
it in the same clone, on the same views, with a folder of its own.

1. Stages
=========

Every database that the stages wrote up to the ECO equals run 22's:
the tree and global-route databases, the routed database, and the ECO
stage's DEF and netlist are identical byte for byte, so the flow
repeats exactly at 8 threads. The times below are the end times of each
stage's results.

=================== ======== ======== =============================================================
Stage               Ended    Minutes  Figures
=================== ======== ======== =============================================================
Synthesis           06:25    1.7      48,926 logic cells, 9,112 scan flops
Scan to PDN         06:26    0.3
Placement           06:36    10.3
Clock tree          06:47    10.5     287 delay cells, largest lateness +0.308 ns; port passes:
                                      630, 207 and 154 port registers beyond 0.30 ns before each;
                                      setup +0.310 ns, hold +0.106 / +0.031 ns
Global route        07:03    16.5     overflow 0, setup +0.118 ns, hold +0.127 / +0.097 ns
Detailed route      08:01    58.0     0 violations
Final               08:03    2.0      setup -0.231 ns, hold +0.059 / -0.006 ns (its extraction)
ECO                 08:56    53.3     setup +0.061 ns, hold +0.114 / +0.076 ns (its extraction)
Hand-off views      09:02    6.0      GDS, LEF, Liberty, netlists, SPEF and SDC
=================== ======== ======== =============================================================

The flow took 2 h 38 min to the hand-off views (run 22: 2 h 55 min to
the ECO's GDS, on a machine with more runs beside it). The ECO stage
repaired and rerouted as below; each reroute and antenna round prints
its own time.

=================== ======================================== ======= =======
Step                Repair                                   Nets    Minutes
=================== ======================================== ======= =======
Round 1             336 cells added, 49 resized or moved     784     7.4
Round 2             33 cells added, 3 resized or moved       72      6.5
Antenna rounds      after the repair rounds                  --      6.4, 4.2
Electrical check 1  2 cells added, 15 resized or moved       63      7.4
Electrical check 2  1 resized                                2       4.7
Antenna rounds      after the checks                         --      4.9, 3.9
=================== ======================================== ======= =======

Release 1.1's ECO took 97 minutes in run 20 on this machine;
run 23's took 53 minutes, of which 45.4 in reroutes and
antenna rounds.

.. image:: 22_route.png

.. image:: 22_clock_tree.png

``make picture PICTURE_STAGE=5_2_route`` (the routed database before
fill) and ``make clock-picture`` (the ECO database, clock nets from
driver to load) in run 23's clone drew pictures equal byte for byte to
run 22's, which are shown here.

2. Clock tree
=============

The clock report on the ECO database with the ECO's extraction
(``report_clock_tree.tcl`` of commit 80a9d10, as ``make
clock-report-signed`` runs it) reads the same as on run 22's database,
line for line:

=========== ======= ======== ======== ======== ===============
Clock       Corner  Minimum  Mean     Maximum  Port registers
                                               from the mean
=========== ======= ======== ======== ======== ===============
clk         slow    3.924    4.832    6.319    0.435
clk         fast    1.568    1.898    2.455    0.195
clk_bus     slow    1.440    1.868    2.070    0.326
clk_bus     fast    0.540    0.700    0.780    0.117
=========== ======= ======== ======== ======== ===============

By branch of clk (late arrivals at the slow corner, early at the fast
corner, in ns):

============================ ===== ======================== ========================
Branch                       Pins  Slow: min / mean / max   Fast: min / mean / max
============================ ===== ======================== ========================
clk (ungated root)           911   4.375 / 4.994 / 6.319    1.696 / 1.892 / 2.455
u_shared_gate                2385  4.135 / 4.837 / 5.763    1.682 / 1.918 / 2.381
bank gates, 12 branches      325   3.924 to 5.924;          1.568 to 2.308;
                             each  means 4.223 (bank 10)    means 1.687 (bank 10)
                                   to 5.498 (bank 6)        to 2.160 (bank 6)
timeslot gates, 12 branches  136   4.007 to 5.543;          1.598 to 2.192;
                             each  means 4.291 (ts 3)       means 1.700 (ts 3)
                                   to 5.233 (ts 4)          to 2.031 (ts 4)
============================ ===== ======================== ========================

The report lists each of the 27 branches. The macro clocks lead their
interface registers by 0.66 to 1.59 ns at the slow corner and 0.26 to
0.61 ns at the fast corner, and hold at the macro inputs keeps
+0.097 ns at the fast corner. The clock takes 760 mm of wire
(``make clock-layers``), none of it on Metal4 over a bank and 0.56 mm on
Metal5.

3. Sign-off
===========

At commit 84fa804, ``make signoff`` ended::

    SIGNOFF FAIL vcat_ddc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    HANDOFF TIMING PASS

The record group passed 24 of 25 items and failed one:
``excepted_endpoints: 925, recorded as 935``. The 935 was release 1.1's
count; run 22's whole sign-off run on the same views had recorded 925
(commit b72c925), which 84fa804 predates. A ``--release`` run started
beside it at 84fa804 was stopped, since its record group would read the
same file.

The clone was then checked out at commit 038e4e0, which adds to 84fa804
the renewed figures, the clock report's fast-corner and macro tables,
the count of hold cells on the inputs, records and documents, and no
input of a flow stage. With the outputs of the own scripts and of the
sign-off command removed, ``make signoff`` found every view up to date
and ran the sign-off command, the own scripts and the hand-off check
again. Its sign-off command took 64 minutes. It ended::

    SIGNOFF PASS vcat_ddc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    HANDOFF TIMING PASS

``signoff run signoff/vcat_ddc.toml --release -j 6`` ran beside it on the
same views and from the same commit, and ended::

    SIGNOFF PASS vcat_ddc: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 78 minutes, its record group passing all 25 items against
``runs/signoff.csv``. Both runs' report files give the same figures but
for the RTL simulation time.

The sign-off figures, the same in the runs at 84fa804 and 038e4e0 but for
the record group and the RTL simulation time:

================================ ============================================
Group                            Result
================================ ============================================
slack                            setup +0.125 ns (g_bank[6].u_bank.head_pointer
                                 to u_xbar_out.out_data[11]) and rst_n
                                 recovery +0.055 ns (u_regs.overrun_count[95])
                                 at the slow corner, hold +0.076 ns at the
                                 fast corner, removal +0.212 ns; every mode
                                 and corner met
clocks                           port skew on clk 0.414 / 0.239 / 0.205 ns
                                 (slow, typical, fast; at most 0.5), clk_bus
                                 0.309 / 0.194 / 0.123 ns; clock slew
                                 136.3 ps at typical (at most 150)
electrical                       no pin over its slew, capacitance or
                                 fanout limit in either mode or any corner
power                            50.49 mW at full load, typical corner,
                                 100% of 237,914 pins annotated
ir                               0.581% on VDD (6.97 mV), 0.612% on VSS
                                 (7.34 mV), at most 1.6%
routing, drc, lvs, antenna       clean; DRC runs 590 rules of the kit's main
                                 deck
gatesim, mutants                 16 of 16 runs; 27 of 30 and 18 of 20
================================ ============================================

The hand-off check matched all 24 figures of sign-off to 0.1 ps.

4. Own scripts
==============

The project's own scripts all passed on the ECO netlist, in ``make
signoff`` at 84fa804 and again at 038e4e0:

================================ ============================================
Check                            Result
================================ ============================================
Scan shift                       8 chains of 1,139 flops, 1,299 shift cycles
Four-state reset                 84 control bits known in every cycle
Netlist BIST                     12 banks in 20,497 cycles, mbist_fail 0;
                                 stuck bit 17 of bank 5 reported (0x020)
Power, full / idle / quarter     50.721 / 4.156 / 20.307 mW, ratios 8.19%
                                 and 40.04% (at most 15% and 45%)
Gated flops                      98.22% (8,950 of 9,112)
Utilization at floorplan         53.04% (56.66% final)
Chip selects, idle and quarter   0 and 0
================================ ============================================

5. Targets of release 1.2
=========================

========================================== ============ ============ =========
Target                                     Release 1.1  Run 23       Met
========================================== ============ ============ =========
Full-load power, at most 53.3 mW           66.68 mW     50.72 mW     yes
Idle / full, at most 15%                   11.05%       8.19%        yes
Quarter / full, at most 45%                41.32%       40.04%       yes
Flops behind clock gates, at least 90%     98.22%       98.22%       yes
Mean insertion delay of clk, at most 5.0   5.168 ns     4.832 ns     yes
Sign-off setup, recovery included          +0.117 ns    +0.055 ns    lower,
                                                                     cause
                                                                     below
Sign-off hold                              +0.038 ns    +0.076 ns    yes
SIGNOFF PASS, own scripts, hand-off check  yes          yes          yes
IR drop, at most 1.6%                      0.77%        0.61%        yes
========================================== ============ ============ =========

The lower recovery figure and its cause are those of run 22 (its record,
section 3): rst_n reaches the 701 flip-flops of the register file through
3.03 ns of buffering, and u_regs.overrun_count[95] is clocked 0.47 ns
before the clock's mean, near the early edge of the port registers'
0.5 ns window. Setup of the data paths, +0.125 ns, is 0.011 ns below
release 1.1's +0.136 ns and above the +0.117 ns of the target.

6. Not checked
==============

* The ECO's last reroutes (two nets of the second electrical check, and
  the antenna rounds after it) are timed by the stage's last extraction,
  but no electrical check of the flow follows; sign-off found no pin over
  a limit.
* Review findings D1, D4 and D5 of the clock redesign stay open (design
  review, section 5); run 24 takes the fix of D4 through global routing
  only.
