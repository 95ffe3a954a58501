===========================
Run 37: release 1.4
===========================

Run 37 is release 1.4's layout with the ECO stage's clock slew step
(commit a36240d, review finding F15). Every stage before the ECO stage
is run 36's: its inputs are equal in content at a36240d, which changes
only the ECO stage's script, its parameters in ``flow/flow.mk`` and the
records.

1. How the run was made
=======================

Commit a36240d was cloned into a new folder at 04:39 on the machine's
clock. Run 36's build folder was copied into it without the ECO stage's
results, logs and views (run 36's ECO stage was still running), and
every copied file was stamped after the checkout in the order of its
first date, so that make took the stages up to the final database as
built; ``flow/scripts/eco.tcl`` was then stamped after them. ``make -n
signoff`` listed the ECO stage as the first OpenROAD session to run.
``make signoff JOBS=12 FLOW_THREADS=12 SIGNOFF_ARGS=--record`` then ran
the ECO stage on run 36's final database, the GDS, the hand-off views,
the sign-off command and the own scripts. Run 36's ECO stage and
sign-off ran beside it at a lower priority. ``make clock-report-signed``
and ``make picture PICTURE_STAGE=7_eco``, 2 threads each, ran beside
the sign-off run.

2. ECO stage
============

The ECO stage started at 04:39:30 and wrote its database at 06:08:18
(88.8 minutes); the GDS followed at 06:09:59. Its lines:

::

   Round 1, before repair: setup slow WNS -0.126 ns TNS -0.126 ns, hold slow 0.056 ns, hold fast -0.105 ns (TNS -0.230 ns)
   Round 1, clock slew: worst register clock slew 0.258 ns at the slow corner (g_bank\[7\].u_bank.bist_fail$_DFFE_PN0P_), 11 pins over 0.170 ns
   Round 1, port clocks: clk mean 5.666 ns over 8931 registers; 876 port registers from -0.473 to +0.680 ns of the mean, 22 later and 334 earlier than 0.30 ns; 10 pins moved, 6 on taps of their own
   Round 1, port clocks: 33 early registers delayed by 16 strings
   ECO round 1: 504 cells added, 41 resized or moved, 25 clock nets of moved pins, 1086 nets to reroute
   Round 2, before repair: setup slow WNS -1.407 ns TNS -6.855 ns, hold slow 0.141 ns, hold fast 0.060 ns (TNS 0.000 ns)
   Round 2, clock slew: worst register clock slew 0.376 ns at the slow corner (u_lcas_sink.lcas_rs_ack\[3\]$_DFFE_PN0P_), 5 pins over 0.170 ns
   Round 2, port clocks: clk mean 5.682 ns over 8931 registers; 876 port registers from -0.400 to +0.374 ns of the mean, 1 later and 309 earlier than 0.30 ns; 1 pins moved, 1 on taps of their own
   ECO round 2: 56 cells added, 5 resized or moved, 2 clock nets of moved pins, 122 nets to reroute
   Electrical check 1, extracted with margin 1.05: setup slow WNS -0.239 ns TNS -0.678 ns, hold slow 0.131 ns, hold fast -0.070 ns (TNS -0.136 ns)
   Electrical check 2, extracted with margin 1.05: setup slow WNS -0.240 ns TNS -0.754 ns, hold slow 0.131 ns, hold fast -0.069 ns (TNS -0.135 ns)
   Closing check 1: setup slow WNS -0.008 ns TNS -0.008 ns, hold slow 0.161 ns, hold fast -0.053 ns (TNS -0.105 ns)
   Closing check 1, after repair: setup slow WNS 0.177 ns TNS 0.000 ns, hold slow 0.161 ns, hold fast 0.100 ns (TNS 0.000 ns)
   Closing check 2: setup slow WNS 0.045 ns TNS 0.000 ns, hold slow 0.154 ns, hold fast 0.060 ns (TNS 0.000 ns)
   Closing check 2: 7 cells added, 0 resized or moved, 0 clock nets of moved pins, 14 nets to reroute
   Closing check 3: setup slow WNS 0.039 ns TNS 0.000 ns, hold slow 0.154 ns, hold fast 0.060 ns (TNS 0.000 ns)
   Closing check 3, port clocks: clk mean 5.682 ns over 8931 registers; 876 port registers from -0.392 to +0.269 ns of the mean, 0 later and 296 earlier than 0.30 ns; 0 pins moved, 0 on taps of their own
   After the ECO, extracted: setup slow WNS 0.039 ns TNS 0.000 ns, hold slow 0.154 ns, hold fast 0.060 ns (TNS 0.000 ns)
   After the ECO, clock slew: worst register clock slew 0.169 ns at the slow corner (u_regs.crc_error_count\[2\]$_DFFE_PN0P_), 0 pins over 0.170 ns

The first round buffered the 11 clock pins over 0.17 ns with 8 buf_4,
the four registers of run 36's section 3 among them. The second round's
extraction found five more, each made by the first round's port
balance: u_lcas_sink.lcas_rs_ack[3], whose clock pin the balance had
moved to a leaf net of the shared branch, at 0.376 ns, and four early
registers behind one of the balance's buf_2 strings. The step buffered
them, and the balance then moved the new buffer of lcas_rs_ack[3], 0.37
ns late, onto a tap of its own. No closing check found a pin over the
limit.

Setup ended at +0.039 ns, where run 36's stage ended at +0.136 ns: the
second closing check met its margins, but its electrical repair
buffered nets (7 cells), and their reroute took setup from +0.178 ns
after its repair to +0.039 ns on the last extraction, which the third
check only reports. The endpoint was not listed.

3. Sign-off and own scripts
===========================

The sign-off command ran from about 06:17 with ``--record`` and ended:

::

   SIGNOFF FAIL vcat_ddc (not signed off): 26 passed; failed: routing, drc, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed, among them slack (setup +0.038792 ns at the
slow corner, hold +0.059607 ns at the fast corner), clocks (port skew
0.373 ns, clock slew 104.68 ps at typical), bench (16 of 16, 106.4 s of
simulation), gatesim (24 of 24), mutants (90% and 90%), equivalence,
LVS, crossings, power (51.99 mW at typical) and IR (0.66%, 7.87 mV).
The failed groups read:

::

   FAIL  electrical   13 of 19 items passed, 2199 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[10].u_bank.u_sram.u_macro/A_DOUT[13] 122.5 fF (at most 64)
   FAIL  drc          3 of 5 items passed, 2816 s
         fail rule/M2.a: 8 of '5.17. M2.a: Min. Metal2 width: 0.2 μm.' at (2164.64, 1617.85) in vcat_ddc, (2479.84, 1617.85) in vcat_ddc, (1760.48, 1617.85) in vcat_ddc and 5 more
         fail rule/M2.b: 14 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (512.79, 1617.64) in vcat_ddc, (591.28, 1159.01) in vcat_ddc, (883.05, 1617.64) in vcat_ddc and 11 more
   FAIL  routing      5 of 9 items passed, 3442 s
         fail rules/Metal_Spacing/Metal2: 11
         fail rules/Min_Area/Metal2: 15677
         fail rules/Min_Area/Metal3: 2684
         fail rules/Min_Area/Metal4: 1306
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The electrical miss is the same at every corner and in both modes. The
routing check's note names the cause of its minimum-area misses: the ECO
stage's last closing check extracted parasitics after the last reroute
and before the database was written (review finding F16), which commit
48f1caa mends; no layout has been made with it. The DRC misses were
not traced (F18). The capacitance miss was traced after the run: the
pin drives eco_drive_15, a buf_8 that the ECO stage's extracted
electrical repair placed at the macro's origin, a corner of the macro,
and that legalization left at (2302, 1289) um, about 330 um from the pin
at (2475, 1618) um, with 102 fF of wire between (an OpenSTA session on
the ECO database and its extraction). Commit dd6428e places such a
buffer at the driving pin (F17); no layout has been made with it. Each stands in
``signoff/pending``. The record group wrote 23 figures to
``runs/signoff.csv`` in the run's clone; they are not taken into the
repository, since the layout is not signed off.

The own scripts of ``make signoff`` passed:

=============================== ==========================================
Script                          Result
=============================== ==========================================
Scan shift                      8 chains of 1,151 to 1,152 flops, 9,215
                                flops, 1,312 shift cycles
Reset four-state                84 control bits known in 1,000 cycles
Netlist BIST                    20,497 cycles; bit 17 of bank 5 stuck at
                                0 caught (BIST_FAIL_BANK 0x020)
Gated flip-flops                9,053 of 9,215 (98.24%)
Utilization                     53.23% at the floorplan, 57.00% final
Power, full load                52.228 mW standard cells
Power ratios                    idle 9.42%, quarter load 41.68%
Unprovisioned selects           idle 0, quarter 0
=============================== ==========================================

The hand-off timing check (every figure equal to sign-off's) and the
parasitics check (221 drivers without parasitics, none loaded) passed.

The own clock report (``make clock-report-signed``, on the ECO database
with the ECO stage's extraction) reads:

::

   Insertion delay at the registers
   Clock    Corner    Pins  Minimum     Mean  Maximum
   clk      slow      8931    4.418    5.682    6.985
   clk      fast      8931    1.795    2.250    2.907
   clk_bus  slow       284    1.477    1.925    2.119
   clk_bus  fast       284    0.550    0.719    0.791

   Port registers (deviation: largest distance from the mean over every register of the clock)
   Clock    Corner    Pins  Minimum  Maximum Port mean Clock mean Deviation Over 0.5
   clk      slow       876    5.290    5.951     5.488     5.682     0.392       0
   clk      fast       876    2.062    2.536     2.169     2.250     0.285       0

The mean insertion delay of clk, 5.682 ns at the slow corner, misses the
5.0 ns of section 11.1 of the Specification by 0.682 ns; the shared
gate's branch reads 6.287 ns over 2,476 registers. The macro leads read
1.258 to 2.336 ns at the slow corner. ``make clock-layers`` counts 834
mm of clock wire, none of it on Metal4 or Metal5 over a bank and 96 um on
Metal3; its split by layer puts 65.4% of the clock wire and 62.7% of the
signal wire on Metal1, which the sign-off command's wire lengths by
layer (267 mm of 7,020 mm on Metal1) do not bear out, and was not
looked into.

.. image:: 37_route.png

The picture (``make picture PICTURE_STAGE=7_eco`` on this run's
database, 2 threads, beside the sign-off run) shows the routed cells
after the ECO, fill left out.

4. Not checked
==============

* The endpoint of the +0.039 ns of the ECO stage's last extraction was
  not listed.
* The shapes of the DRC misses were not traced.
* No ``--release`` run was made.
* A trial outside the repository ran the detailed router once more, at
  12 threads, on a copy of run 37's ECO database, to write its patches
  again without a new ECO stage. It stopped after pin access and track
  assignment with DRT-1010 (unsupported non-orthogonal wires on Metal3,
  on out_data[8] and out_data[50] at the east edge), so the mend of
  review finding F16 needs a new ECO stage; no sign-off group ran on
  the trial.
* The ratio between the slow corner's clock-pin slew, which the step
  reads, and the typical corner's, which sign-off limits, was measured
  on run 36's final database only (1.34 to 1.40).
