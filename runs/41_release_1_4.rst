=====================================================
Run 41: release 1.4, the layout from a clean checkout
=====================================================

Run 41 is ``make signoff JOBS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record``
in a clean clone of commit aec0a1c with an empty build folder, started
at 11:17 on the machine's clock. Every result from the RTL to the
hand-off views was built in the run, and the sign-off command started on
them at 16:54. It had no verdict when the run was stopped at 17:07,
so release 1.4 is not signed off and no figure of it is recorded.
Trials of section 5 ran beside the flow outside the repository (up to 6
more threads from 11:38 to 12:35, during global and detailed routing),
and ``make clock-report-signed`` and ``make picture
PICTURE_STAGE=7_eco``, 2 threads each, beside the writing of the views.

1. Stages
=========

The times are the end times of each stage's results.

=================== ======== ======== =============================================================
Stage               Ended    Minutes  Figures
=================== ======== ======== =============================================================
Synthesis           11:19:07 2.0
Scan to PDN         11:19:36 0.5
Placement           11:29:25 9.8
Clock tree          11:39:41 10.3     setup +0.302 ns, hold +0.116 / +0.100 ns after its repair
Global route        11:59:47 20.1     overflow 0; setup +0.080 ns, hold +0.123 / +0.100 ns
Detailed route      13:45:04 105.3    0 violations after the antenna round
Final               13:45:37 0.6      setup -0.126 ns, hold +0.056 / -0.105 ns (its extraction)
ECO                 16:42:29 177      setup +0.168 ns, hold +0.125 / +0.068 ns (its extraction)
GDS                 16:45:13 2.7
=================== ======== ======== =============================================================

Every figure that the stages printed up to the final database equals
run 36's and run 39's, which ran at 12 threads on another machine; the
ECO stage's repair session equals run 39's and run 40's, and its
closing session run 40's. The detailed route took about twice run 36's
time, its first iteration while the trials ran beside it.

2. ECO stage
============

The repair session (``7_eco_repair.log``) added 504 cells in round 1
and 56 in round 2, and 3 buf_8 in the first electrical check, as in run
39. Its reroutes took 10.1 to 34.5 minutes each. The closing session
(``7_eco.log``) ended:

::

   Closing check 1: setup slow WNS -0.372 ns TNS -1.261 ns, hold slow 0.127 ns, hold fast -0.059 ns (TNS -0.116 ns)
   Closing check 1, after repair: setup slow WNS 0.177 ns TNS 0.000 ns, hold slow 0.127 ns, hold fast 0.100 ns (TNS 0.000 ns)
   Closing check 1: 48 cells added, 4 resized or moved, 0 clock nets of moved pins, 103 nets to reroute
   Closing check 1: added by master: sg13g2_dlygate4sd3_1 48
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Closing check 1: no guide marked congested
   Closing check 1: rerouted in 14.0 minutes
   Closing check 2: setup 0.1684 ns, hold 0.0681 ns, nothing to repair
   After the ECO, extracted: setup slow WNS 0.168 ns TNS 0.000 ns, hold slow 0.125 ns, hold fast 0.068 ns (TNS 0.000 ns)
   After the ECO, clock slew: worst register clock slew 0.165 ns at the slow corner (u_regs.crc_error_count\[3\]$_DFFE_PN0P_), 0 pins over 0.170 ns
   After the ECO, port clocks: clk mean 5.673 ns over 8931 registers; 876 port registers from -0.396 to +0.348 ns of the mean, 2 later and 285 earlier than 0.30 ns; 0 pins moved, 0 on taps of their own

The incremental global route of the first closing check prints no
overflow count. Its detailed route ended with 0 violations and the
antenna check found 0 violations. The ECO database's DEF holds 122,109
patch rectangles. The views were written from 16:45.

3. Clock report
===============

``make clock-report-signed`` (2 threads, on the ECO database with the
ECO stage's extraction) reads:

::

   Insertion delay at the registers
   Clock    Corner    Pins  Minimum     Mean  Maximum
   clk      slow      8931    4.388    5.673    7.001
   clk      fast      8931    1.784    2.249    2.911
   clk_bus  slow       284    1.477    1.925    2.119
   clk_bus  fast       284    0.550    0.719    0.791

   Port registers (deviation: largest distance from the mean over every register of the clock)
   Clock    Corner    Pins  Minimum  Maximum Port mean Clock mean Deviation Over 0.5
   clk      slow       876    5.277    6.021     5.470     5.673     0.396       0
   clk      fast       876    2.061    2.588     2.162     2.249     0.339       0

The branch means of clk read 4.461 ns (bank 11's gate) to 6.289 ns (the
shared gate, 2,476 registers) at the slow corner, and 1.831 to 2.479 ns
at the fast corner. The macro clocks lead their interface registers by
1.256 to 2.347 ns at the slow corner and 0.461 to 0.866 ns at the fast
corner, with 0.101 to 0.454 ns of hold at the macro inputs at the fast
corner. The mean insertion delay of clk, 5.673 ns at the slow corner,
misses the 5.0 ns of section 11.1 of the Specification by 0.673 ns; it
equals run 40's.

4. Sign-off
===========

``make signoff`` started the sign-off command (``signoff run
signoff/vcat_ddc.toml -j 8 --record``) on the views at 16:54, with the
own scripts beside it. The run was stopped at 17:07, before the command's
verdict, and no group's result is taken from it. The netlist scripts that ran beside it had ended by then:

=============================== ==========================================
Script                          Result
=============================== ==========================================
Scan chains and shift           8 chains of 1,151 to 1,152 flops, 9,215
                                flops, 1,312 shift cycles at 25 MHz, PASS
Reset four-state                84 control bits known in every cycle of
                                1,000 after a 52 ns reset, PASS
Netlist BIST                    12 banks in 20,497 cycles, PASS; bit 17
                                of bank 5 stuck at 0 caught
                                (BIST_FAIL_BANK 0x020), PASS
Gated flip-flops                9,053 of 9,215 (98.24%), PASS
Utilization                     53.23% at the floorplan, 57.00% final
=============================== ==========================================

The power ratios were stopped while their simulation was being built,
and the chip-select script, the hand-off timing check and the
parasitics count had not run.

5. The insertion delay of clk
=============================

The own clock report script (``flow/scripts/report_clock_tree.tcl``,
placement estimate, 2 threads) was run outside make on copies of the
tree stage's databases of this run. Mean arrival of clk at the slow
corner over its 8,931 registers:

=================== ======== ============= ==================================
Database            Mean     Shared gate   Step
=================== ======== ============= ==================================
``4_0_tree``        6.179    6.735         the builder's tree, leaf and gate
                                           driver passes
``4_0_delay``       5.749    6.245         delay strings rebuilt and corrected
``4_0_ports``       5.751    6.292         three port passes
``4_0_macro``       5.866    6.455         macro clocks tapped again
=================== ======== ============= ==================================

The last step taps seven macro gates again (banks 0, 1, 6, 7, 9, 10 and
11). In an OpenROAD session outside the repository on ``4_0_macro``,
each of them hangs straight on a net of the root tree, 508 to 1,616 um
from the net's buf_16, and those nets read 0.181 to 0.632 ns of slew at
the slow corner (placement estimate). The worst, ``delaynet_978_clk``,
feeds the delay string above 4,924 clock pins, and ``delaynet_978_clk``
and ``delaynet_704_clk`` lie on the path to the shared gate. In
``4_0_ports`` every macro gate still sits behind a buf_4 of its own
within 20 um. The shared gate's branch reads 0.49 to 0.59 ns after the
mean from the rebuilt strings on. Two of its registers were traced back
on ``4_0_ports`` (the median and the latest of u_reassembly's): each
passes a leaf buffer of the builder that drives a buffer of the leaf
pass about 350 and 450 um away (0.29 and 0.41 ns from the one's input
to the other's), then a fine-grain gate and that gate's own tree, and
arrives at 6.334 and 6.909 ns. What sets the
builder's latency was not traced further.

A trial outside the repository put a buf_16 beside the tap's driver for
each of the seven gates, so that the tap net sees one buffer input and
the buffer drives the wire to the gate (``cts_macro.tcl`` changed only
there, the same taps chosen), and ran the rest of the tree stage and the
global-route stage of this revision on it at 4 and 3 threads. Against
the same stages on this run's databases (the global route of this run
replayed at 3 threads on its ``4_cts`` for the mean):

==================================== ============ ============
Figure (slow corner)                 This run     Trial
==================================== ============ ============
Mean, ``4_0_macro`` (placement)      5.866 ns     5.770 ns
Shared gate's branch, ``4_0_macro``  6.455 ns     6.329 ns
Setup after the tree stage's repair  +0.302 ns    +0.307 ns
Mean after global route (replay)     5.809 ns     5.722 ns
Setup after global-route repair      +0.080 ns    +0.115 ns
==================================== ============ ============

The macro gates' clock inputs arrive 0.02 to 0.22 ns later in the trial
after global route, and up to 1.05 ns of slew at the slow corner at bank
10's gate (0.89 ns in this run). The trial recovers about 0.09 ns of the
mean, so the larger part of the miss lies in the builder's own latency.
No layout was made with it, and it is not in the tree.

6. Not done
===========

* No sign-off verdict, no power ratios, chip-select count, hand-off
  timing check or parasitics count (section 4). Nothing was recorded to
  ``runs/signoff.csv``.
* ``make clock-layers`` and the plain OpenSTA session on the hand-off
  views were not run.
