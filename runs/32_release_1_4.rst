==========================================
Run 32: release 1.4 before the RS-Ack hold
==========================================

Run 32 was made as the layout of release 1.4, once as a new run from
the RTL in the outline fixed at the freeze. It ended SIGNOFF PASS, but
release 1.4 then took one more RTL mend, the RS-Ack hold of section 4.5
of the Specification (commit 04849a8), so its layout is run 34 and run
32 is not a release. A new run is needed, because
the release mends six faults in the RTL (review findings F1 to F5 and
F10) and counts scan_in[0] from clk_bus in the shift constraints (F8),
which no ECO of release 1.3's database could carry. The RTL is that of
commit 5ef430f, which judges each grant against the read limit of its
own cycle, and the flow is unchanged from ae8b516, whose candidate run
31 kept the outline and met timing. The correction of the port
registers in the ECO stage that run 33 tried beside this run was not
taken into the flow.

Commit 1d19dcf was cloned into a new folder with an empty build folder,
and ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` started at 05:18:17
on the machine's clock, with the flow at its pinned 12 threads. Beside
it ran testbench builds and runs of up to 4 threads until about 06:17,
own clock reports and diagnostics of 2 to 3 threads, and the two ECO
trials of run 33 (4 and 5 threads) from 05:29 to 06:58.

1. Stages
=========

The times are the end times of each stage's results.

=================== ======== ======== =============================================================
Stage               Ended    Minutes  Figures
=================== ======== ======== =============================================================
Synthesis           05:20:14 2.0      9,137 flip-flops, 478 clock gates, 49,871 logic cells
                                      (819,134 um2, buffers, ties and macros excluded)
Scan to PDN         05:20:43 0.5
Placement           05:32:20 11.6     setup +0.278 ns before the tree
Clock tree          05:42:13 9.9      258 delay cells, largest lateness +0.351 ns; port passes:
                                      469, 72 and 70 port registers beyond 0.30 ns before each;
                                      setup +0.053 ns, hold +0.141 / +0.100 ns; shift hold: 4
                                      buffers
Global route        05:57:24 15.2     overflow 0; setup +0.103 ns, hold +0.177 / +0.100 ns
Detailed route      07:08:44 71.3     0 violations after the antenna round (791 diodes)
Final               07:09:18 0.6      setup -0.096 ns, hold -0.117 / -0.039 ns (its extraction)
ECO                 08:35:04 85.8     320 and 17 cells added in two rounds, 109 diodes in four
                                      antenna rounds; setup +0.190 ns, hold +0.184 / +0.074 ns
                                      (its extraction)
GDS                 08:37:26 2.4
=================== ======== ======== =============================================================

Setup and hold are the flow's own, at the slow corner for setup and at
the slow and fast corners for hold. The flow took 3 h 17 min to the ECO
database and 3 h 19 min to the GDS. The ECO stage repaired and rerouted
as its log shows:

::

   Round 1, before repair: setup slow WNS -0.096 ns TNS -0.096 ns, hold slow 0.028 ns, hold fast -0.039 ns
   ECO round 1: 320 cells added, 29 resized or moved, 685 nets to reroute
   Round 2, before repair: setup slow WNS 0.011 ns TNS 0.000 ns, hold slow 0.183 ns, hold fast 0.060 ns
   ECO round 2: 17 cells added, 2 resized or moved, 42 nets to reroute
   Electrical check 1: 0 cells added, 4 resized or moved, 16 nets to reroute
   Electrical check 2, extracted with margin 1.05: setup slow WNS -0.057 ns TNS -0.057 ns, hold slow 0.182 ns, hold fast 0.076 ns
   After the ECO, extracted: setup slow WNS 0.190 ns TNS 0.000 ns, hold slow 0.184 ns, hold fast 0.074 ns

.. image:: 32_route.png

The picture (``make picture PICTURE_STAGE=7_eco`` on this run's
database, made beside the sign-off run with 2 threads) shows the routed
cells after the ECO, with fill left out.

2. Outline
==========

The floorplan stage placed the core at the freeze's size:

::

   Outline: cells 959010 um2, macros 3167354 um2, core 3413.28 x 2275.56 um
   Die area:                 ( 0 0 ) ( 3464160 2328480 )

The die is 3464.16 x 2328.48 um (8,066,226 um2), within the goal of
8,066,000 to 8,066,500 um2 and equal to release 1.3's. The utilization
script of ``make signoff`` read 53.13% at the floorplan and 56.82% on
the final database.

3. Clock tree
=============

The port step moved no block gate in this tree, since no block's port
registers lay 0.1 ns or more late as a whole. Its passes read:

::

   Pass 1: clk registers 8853, mean arrival 5.534 ns; port registers 875, 4.355 to 7.056 ns, mean 5.506 ns, 469 beyond 0.30 ns
   Pass 1: 0 block gates moved, 28 late groups, 14 moved to earlier clock nets, 13 on taps of their own, 242 early registers behind 72 strings of buffers
   Pass 2: clk registers 8853, mean arrival 5.529 ns; port registers 875, 5.236 to 6.923 ns, mean 5.399 ns, 72 beyond 0.30 ns
   Pass 3: clk registers 8853, mean arrival 5.531 ns; port registers 875, 5.130 to 6.236 ns, mean 5.403 ns, 70 beyond 0.30 ns
   No net for _181249_/CLK at 5.083 ns, target 4.591 ns

The gate that found no net is the output crossbar's, whose 67 port
registers (out_data and out_group) lay 0.46 to 0.57 ns after the mean
on the tree database with placement parasitics (diagnostic script of
run 33). Routing brought them earlier, as in run 31, where the same
registers moved by -0.15 ns. The own clock report
(``report_clock_tree.tcl`` as ``make clock-report-signed`` runs it, run
outside make at 08:46 on the ECO database with the ECO's extraction)
reads:

::

   Insertion delay at the registers
   Clock    Corner    Pins  Minimum     Mean  Maximum
   clk      slow      8853    3.939    5.217    6.167
   clk      fast      8853    1.591    2.060    2.472
   clk_bus  slow       284    1.475    1.943    2.085
   clk_bus  fast       284    0.551    0.721    0.769

   Port registers (deviation: largest distance from the mean over every register of the clock)
   Clock    Corner    Pins  Minimum  Maximum Port mean Clock mean Deviation Over 0.5
   clk      slow       875    4.864    5.662     5.136     5.217     0.445       0
   clk      fast       875    1.904    2.306     2.022     2.060     0.247       0
   clk_bus  slow       11     1.634    1.665     1.659     1.943     0.309       0
   clk_bus  fast       11     0.605    0.620     0.617     0.721     0.115       0

The final database read 0.454 ns at the slow corner on the same report
with its own extraction. The mean insertion delay of clk, 5.217 ns at
the slow corner, misses the 5.0 ns of section 11.1 of the Specification
by 0.217 ns (run 31: 4.655 ns, run 23: 4.832 ns). The tree builder's
own mean before the delay strings was later than run 31's (5.881
against 5.752 ns over 8,877 pins), and the shared gate's branch, 2,398
registers, came 0.81 ns later than in run 31 (5.675 against 4.867 ns
mean at the slow corner). The cause below the tree builder was not
traced for this record. The 5.0 ns bounds the setup that the unshared
clock paths cost under the 5% derates, and the routed timing closes
with that cost included (section 4).

4. Sign-off and own scripts
===========================

``make signoff`` ran the sign-off command with ``--record`` on the ECO
views from 08:37 and ended SIGNOFF PASS at about 10:01 (report time),
with the own scripts and hand-off checks beside and after it:

::

   SIGNOFF PASS vcat_ddc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       23 figures were written to runs/signoff.csv, not compared

The figures below are those of the sign-off command unless the row says
otherwise.

=============================== ================================== =================
Check                           Figure                             Source
=============================== ================================== =================
Setup func, slow / typ / fast   +0.190 / +1.832 / +2.575 ns        sign-off timing
Hold func, slow / typ / fast    +0.184 / +0.125 / +0.075 ns        sign-off timing
Setup shift, slow / typ / fast  +18.932 / +19.173 / +19.323 ns     sign-off timing
Hold shift, slow / typ / fast   +0.184 / +0.125 / +0.075 ns        sign-off timing
Power, typical corner           50.02 mW                           sign-off power
Static IR drop                  6.525 mV (0.544%)                  sign-off ir
Mutants caught                  27 of 30 (all), 18 of 20 (control) sign-off mutants
Bench cycles per word           11.354                             sign-off bench
Scan shift                      8 chains, 9,137 flops, 1,303 cycles scan script
Reset four-state                84 bits known in 1,000 cycles      reset script
Netlist BIST                    20,497 cycles, fault case caught   BIST script
Gated flip-flops                8,975 of 9,137 (98.23%)            power script
Power ratios                    idle 8.17%, quarter load 41.11%    power script
Unprovisioned selects           idle 0, quarter 0                  selects script
Hand-off timing                 24 figures equal, 0.0 ps apart     hand-off check
Hand-off parasitics             219 drivers without load, PASS     hand-off check
=============================== ================================== =================

The survivors of the mutant group were 2, 3, 12, 105 and 106. Survivor
3 (``visit_active`` of the alignment unit never reset) was new in this
draw. The register is loaded from ``ts_active`` of the swept timeslot on
every clock edge after reset, before any timeslot can be provisioned, so
no port sees its reset value.

The record group wrote its 23 figures to ``runs/signoff.csv`` in the
run's clone, which was not kept, so that file is not in the
repository. The exit status of ``make signoff`` was not kept in its log,
which shows no failed check.

5. Not checked
==============

* The drain run of the testbench (+test=drain) is not in sign-off's
  bench list, and the sign-off run used the testbench of commit
  1d19dcf, which does not hold it. The drain run passed at STAGE_DEPTH
  1, 2 and 4 on the RTL of 5ef430f in ``make stage-depth``.
* The cause of the later tree (section 3) was not traced.
