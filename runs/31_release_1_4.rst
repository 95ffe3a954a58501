====================================
Run 31: candidate of release 1.4
====================================

Run 31 lays out release 1.4's RTL, that of run 29 (commit 2ec00f8), in
the freeze's outline with the port step of commit ae8b516, which moves
a late block gate ahead of its port registers (section 4 of
``30_release_1_4.rst``). Of the flow's files only
``flow/scripts/cts_ports.tcl`` differs between commit 3a18972, the
commit of run 30, and ae8b516, so the tree stage is the first to change.
The testbench is that of ae8b516, in which timeslot 10 relocks in group
2 in the lcas run.

Commit ae8b516 was cloned into a new folder. Its build folder was given
run 30's results and logs from synthesis to detailed placement, and the
copied results were given new dates so that make starts at the clock
tree. ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` then started at
23:38:02 on the machine's clock, with the flow at its pinned 12 threads.
A one-thread clock report on another database shared the machine from
23:38:20 to 23:39:48. Because its first stages come from run 30, the run
is not ``make signoff`` from a clean checkout and is a candidate, not a
release.

1. Stages
=========

The first three rows are run 30's, and the rest run 31's, whose tree
stage counts from 23:38:02. The times are the end times of each stage's
results.

=================== ======== ======== =============================================================
Stage               Ended    Minutes  Figures
=================== ======== ======== =============================================================
Synthesis           21:50:12 2.0      9,137 flip-flops, 478 clock gates, 49,586 logic cells
Scan to PDN         21:50:43 0.5
Placement           22:03:16 12.6     setup +0.189 ns, hold -0.290 ns before the tree
Clock tree          23:48:51 10.8     276 delay cells, largest lateness +0.311 ns; port passes:
                                      717, 198 and 84 port registers beyond 0.30 ns before each,
                                      1 block gate moved; setup +0.196 ns, hold +0.100 / +0.100
                                      ns; shift hold: none
Global route        00:09:50 21.0     overflow 0; setup +0.123 ns, hold +0.106 / +0.098 ns
Detailed route      01:33:47 84.0     0 violations after the antenna round
Final               01:34:09 0.4      setup -0.047 ns, hold +0.096 / +0.003 ns (its extraction)
ECO                 03:08:06 93.9     305 and 35 cells added in two rounds, 72 diodes in four
                                      antenna rounds; setup +0.133 ns, hold +0.112 / +0.033 ns
                                      (its extraction), 0 routing violations, 0 antenna nets
=================== ======== ======== =============================================================

Setup and hold are the flow's own, at the slow corner for setup and at
the slow and fast corners for hold. The flow took 3 h 45 min to
the ECO database at 12 threads, 15 min of it in run 30 up to the placed
database and 3 h 30 min in run 31. The ECO stage repaired and
rerouted as its log shows:

::

   Round 1, before repair: setup slow WNS -0.047 ns TNS -0.047 ns, hold slow 0.096 ns, hold fast 0.003 ns
   ECO round 1: 305 cells added, 24 resized or moved, 644 nets to reroute
   Round 2, before repair: setup slow WNS -0.528 ns TNS -0.864 ns, hold slow 0.094 ns, hold fast 0.035 ns
   ECO round 2: 35 cells added, 7 resized or moved, 90 nets to reroute
   Electrical check 1: 0 cells added, 11 resized or moved, 38 nets to reroute
   Electrical check 2: 0 cells added, 1 resized or moved, 6 nets to reroute
   After the ECO, extracted: setup slow WNS 0.133 ns TNS 0.000 ns, hold slow 0.112 ns, hold fast 0.033 ns

.. image:: 31_route.png

The picture (``make picture PICTURE_STAGE=5_2_route`` on this run's
database, made beside the ECO stage at 01:38 with 2 threads) shows the
routed cells before fill, with the banks and bands as in release 1.2.

2. Clock tree
=============

The delay strings repeated run 30's, and the database that they left
equals run 30's byte for byte. The port step then moved the register
file's gate first, and its passes read as below (the first line of each
pass is taken before that pass's edits):

::

   Pass 1: clk registers 8853, mean arrival 5.371 ns; port registers 876, 4.639 to 6.748 ns, mean 6.015 ns, 717 beyond 0.30 ns
   No net for block gate u_mbist.u_bist_gate.u_icg/CLK at 4.390 ns, target 3.400 ns
   Move block gate u_regs.u_reg_gate.u_icg/CLK from 3.860 ns to clknet_leaf_0_clk, target 3.200 ns, estimate 3.135 ns, 588 port registers from 5.657 to 6.405 ns
   Pass 2: clk registers 8853, mean arrival 5.310 ns; port registers 876, 4.991 to 6.162 ns, mean 5.429 ns, 198 beyond 0.30 ns
   No net for block gate u_regs.u_reg_gate.u_icg/CLK at 3.051 ns, target 2.937 ns
   Pass 3: clk registers 8853, mean arrival 5.306 ns; port registers 876, 5.031 to 5.680 ns, mean 5.376 ns, 84 beyond 0.30 ns
   Pass 3: 0 block gates moved, 9 late groups, 5 moved to earlier clock nets, 4 on taps of their own, 0 early registers behind 0 strings of buffers

These are the lines of the changed step on run 30's delay strings in
section 4 of run 30's record, and the step's database equals the one
measured there byte for byte. The own clock report on it with placement
parasitics therefore holds for this run's tree before its repair: the
port registers of clk lie within 0.327 ns of the clock's mean at the
slow corner and 0.224 ns at the fast corner. The table below sets the
step's figures against run 30's, whose tree was built on the same
placement.

=========================================== =================== ===================
Figure                                      Run 30              Run 31
=========================================== =================== ===================
Block gates moved                           none                1
Port registers of clk before pass 3         5.065 to 6.803 ns   5.031 to 5.680 ns
Beyond 0.30 ns of the mean before pass 3    326 of 876          84 of 876
Clock pins with no net in pass 3            43                  0
=========================================== =================== ===================

With scan_in[0] counted from clk_bus, the shift hold repair found no
endpoint under its 0.1 ns margin and added no buffer (hold +0.100 ns at
the slow and fast corners in the shift mode), where run 29's added 7
buffers on 6 endpoints and run 30's 1 buffer on 1 endpoint.

3. Outline
==========

The floorplan stage of run 30, whose database run 31 carries, placed
the core at the freeze's size:

::

   Outline: cells 956316 um2, macros 3167354 um2, core 3413.28 x 2275.56 um
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 3464.160 2328.480 ) um

The die is 3464.16 x 2328.48 um (8,066,226 um2), within the goal of
8,066,000 to 8,066,500 um2 and equal to release 1.3's. The floorplan
check of CI (``scripts/check_floorplan.tcl``) on run 30's floorplan and
placed databases passed all 16 items, among them utilization 53.09% at
the floorplan and scan chains of 1,142 flops in seven and 1,143 in one.

4. Sign-off and own scripts
===========================

The GDS, the hand-off views, the own scripts and the sign-off run of
``make signoff`` come after the ECO stage, and they had not run when
this record was written. The GDS of the ECO database was written at 03:10:07.

The own clock report (``report_clock_tree.tcl`` as ``make
clock-report-signed`` runs it), run outside make on the ECO database
with the ECO's extraction at 03:10 to 03:14, reads a mean insertion
delay of clk of 4.655 ns at the slow corner and 1.788 ns at the fast
corner, within the 5.0 ns of section 11.1 of the Specification. The
port registers of clk, however, lie up to 0.549 ns from the mean at the
slow corner, 28 of them over 0.5 ns, so the clocks check of sign-off
would fail there:

::

   Port registers (deviation: largest distance from the mean over every register of the clock)
   Clock    Corner    Pins  Minimum  Maximum Port mean Clock mean Deviation Over 0.5
   clk      slow       876    4.239    5.204     4.631     4.655     0.549      28
   clk      fast       876    1.493    1.928     1.683     1.788     0.295       0
   clk_bus  slow        11    1.637    1.787     1.760     2.080     0.444       0
   clk_bus  fast        11    0.614    0.677     0.665     0.778     0.163       0

The tree stage had left them within 0.327 ns at the slow corner with
placement parasitics, so routing and the repairs widened the spread by
about 0.22 ns, against the 0.2 ns that the step's aim of 0.3 ns allows.
The late registers were not traced one by one for this record. The
port step's aim, or a pass over the port registers on the extracted
database, is the next change, and the run was ended with the record.

5. Not checked
==============

* Sign-off, the own scripts (scan shift, four-state reset, netlist BIST,
  power, gated flops, utilization, chip selects) and the hand-off checks
  did not run on this candidate.
* Synthesis to detailed placement were not rebuilt in run 31. The run
  of the release, ``make signoff`` from a clean checkout, rebuilds every
  stage.
* No database from the tree repair on was compared with another
  run's, since no earlier run has this tree.
