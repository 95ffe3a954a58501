=====================================================
Run 30: release 1.4 in the freeze's outline, stopped
=====================================================

Run 30 lays out release 1.4's RTL, that of run 29 (commit 2ec00f8), in
the outline that the floorplan stage keeps since commit 7267d7a. Commit
3a18972 was cloned into a new folder with an empty build folder, and
``make signoff JOBS=12 SIGNOFF_ARGS=--record`` started at 21:48:12 on
the machine's clock, with the flow at its pinned 12 threads. A mutant
run of the sign-off command shared the machine during detailed routing.
The run was stopped at 23:33, in the first antenna round of the
detailed route stage, because its clock tree had left the port
registers of clk far outside the window of sign-off's clocks check.

1. Stages
=========

The times below are the end times of each stage's results.

=================== ======== ======== =============================================================
Stage               Ended    Minutes  Figures
=================== ======== ======== =============================================================
Synthesis           21:50:12 2.0      9,137 flip-flops, 478 clock gates, 49,586 logic cells
Scan to PDN         21:50:43 0.5
Placement           22:03:16 12.6     setup +0.189 ns, hold -0.290 ns before the tree
Clock tree          22:16:57 13.7     276 delay cells, largest lateness +0.311 ns; port passes:
                                      717, 443 and 326 port registers beyond 0.30 ns before each;
                                      setup +0.094 ns, hold +0.102 / +0.100 ns; shift hold: 1
                                      buffer on 1 endpoint
Global route        22:39:23 22.4     overflow 0; setup +0.107 ns, hold +0.103 / +0.100 ns
Detailed route      23:29    50       0 violations before the antenna round, which was stopped
=================== ======== ======== =============================================================

Setup and hold are the flow's own, at the slow corner for setup and at
the slow and fast corners for hold. The detailed route's time is the
last write of its log. Make deleted the routed database when the run
was stopped, so no later stage has a database.

2. Port registers
=================

Sign-off's clocks check holds every port register within 0.5 ns of the
clock's mean arrival at every corner, and the port step of the tree
stage aims at 0.3 ns. Its three passes read as
below (the first line of each pass before its edits, then the last line
of the third):

::

   Pass 1: clk registers 8853, mean arrival 5.371 ns; port registers 876, 4.639 to 6.748 ns, mean 6.015 ns, 717 beyond 0.30 ns
   Pass 2: clk registers 8853, mean arrival 5.331 ns; port registers 876, 4.991 to 6.726 ns, mean 5.624 ns, 443 beyond 0.30 ns
   Pass 3: clk registers 8853, mean arrival 5.333 ns; port registers 876, 5.065 to 6.803 ns, mean 5.637 ns, 326 beyond 0.30 ns
   Pass 3: 48 late groups, 4 moved to earlier clock nets, 1 on taps of their own, 0 early registers behind 0 strings of buffers

The third pass printed 43 lines for clock pins that found no net, among
them:

::

   No net for _180582_/CLK at 5.797 ns, target 4.769 ns
   No net for u_regs.alarm\[1\]$_DFF_PN0_/CLK at 5.937 ns, target 5.333 ns
   No net for u_regs.cfg_grp_lcas\[2\]$_DFFE_PN0P_/CLK at 6.094 ns, target 5.333 ns

The own clock report (``flow/scripts/report_clock_tree.tcl``, the
script of ``make clock-report``) on the tree stage's database with
placement parasitics, run outside make for this record, reads:

::

   Port registers (deviation: largest distance from the mean over every register of the clock)
   Clock    Corner    Pins  Minimum  Maximum Port mean Clock mean Deviation Over 0.5
   clk      slow       876    5.067    6.495     5.635     5.335     1.160     213
   clk      fast       876    1.916    2.579     2.142     2.125     0.455       0

The spread at the slow corner was over twice the window before routing,
which widens it, so the run was stopped.

3. Cause
========

The register file's gate (u_regs.u_reg_gate.u_icg) is a block gate, with
fine-grain gates of its own below it, on the ungated tree. At the first
pass the middle of its 588 port registers (5.657 to 6.405 ns) lay 0.66
ns after the clock's mean. The step moved a register or fine-grain gate
only to an earlier net of its own branch, and a block gate only when a
gate below it found no net and the block's port registers fitted within
0.6 ns together, which these did not. The register file's gate therefore
stayed, and no net below it was early enough for its fine-grain gates.
After the three passes its port registers spread from 5.091 to 6.495 ns,
and 211 of the 213 port registers beyond 0.5 ns at the slow corner are
among them (own listing of the port registers on the same database).

The bus FIFO's read-side gate (_180582_) stands in the south-west corner
of the die. Its port registers are the scan chain ends
u_bus_fifo.rd_bin[2], which drives scan_out[0], and
u_bus_fifo.out_data[6], which takes scan_in[1]. It found no net early
enough within three times the reach of 300 um in any pass.

Run 29, in its larger core, left 80 port registers beyond 0.30 ns before
its third pass, and its ECO database reads a deviation of 0.634 ns at
the slow corner, 33 registers over 0.5 ns (own clock report with the
ECO's extraction). It would not have passed the clocks check either.
Its sign-off run was stopped before the clocks group reported.

4. Fix
======

Commit ae8b516 has the port step move a block gate first where the
middle of its port registers lies 0.1 ns or more after the clock's mean,
and leave the gates and registers below it to the next pass. A clock
pin with no net early enough within three reaches may take a padded tap
up to six reaches away. The three passes of the changed step on run
30's delay-string database read:

::

   Pass 1: clk registers 8853, mean arrival 5.371 ns; port registers 876, 4.639 to 6.748 ns, mean 6.015 ns, 717 beyond 0.30 ns
   Move block gate u_regs.u_reg_gate.u_icg/CLK from 3.860 ns to clknet_leaf_0_clk, target 3.200 ns, estimate 3.135 ns, 588 port registers from 5.657 to 6.405 ns
   Pass 2: clk registers 8853, mean arrival 5.310 ns; port registers 876, 4.991 to 6.162 ns, mean 5.429 ns, 198 beyond 0.30 ns
   Pass 3: clk registers 8853, mean arrival 5.306 ns; port registers 876, 5.031 to 5.680 ns, mean 5.376 ns, 84 beyond 0.30 ns
   Pass 3: 0 block gates moved, 9 late groups, 5 moved to earlier clock nets, 4 on taps of their own, 0 early registers behind 0 strings of buffers

The bus FIFO's read-side gate took a tap behind three buffers in the
first pass. No clock pin was left without a net, and only the BIST gate
and, in the second pass, the register file's gate found no net for a
further block move. The own clock report on the step's database with
placement parasitics reads:

::

   Port registers (deviation: largest distance from the mean over every register of the clock)
   Clock    Corner    Pins  Minimum  Maximum Port mean Clock mean Deviation Over 0.5
   clk      slow       876    5.031    5.630     5.340     5.303     0.327       0
   clk      fast       876    1.889    2.206     2.042     2.114     0.224       0

The table below gives the figures before and after the change. Run 30's
report was taken after the tree repair, and the changed step's before
it, both with placement parasitics.

=========================================== =================== ===================
Figure                                      Run 30              Changed step
=========================================== =================== ===================
Block gates moved                           none                1
Port registers of clk before pass 3         5.065 to 6.803 ns   5.031 to 5.680 ns
Beyond 0.30 ns of the mean before pass 3    326                 84
Clock pins with no net in pass 3            43                  0
Port registers from the mean, slow / fast   1.160 / 0.455 ns    0.327 / 0.224 ns
Beyond 0.5 ns at the slow corner            213                 0
=========================================== =================== ===================

Run 31 builds the tree of commit ae8b516 on this run's placement and
takes it to sign-off (``31_release_1_4.rst``).

5. Not run
==========

The final stage, the ECO stage, the GDS, the hand-off views, sign-off,
the own scripts and the hand-off checks were not run, and no layout
picture was made. The changed step was judged at the tree stage only,
without its repair, routing or extraction. No database was compared
with another run's.
