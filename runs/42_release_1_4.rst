==================================================
Run 42: release 1.4, signed off from a clean clone
==================================================

Run 42 is ``make signoff JOBS=14 SIGNOFF_ARGS=--record`` in a clean
clone of commit 10821d3 with an empty build folder, at the flow's
pinned 12 threads, started at 06:43:53 on the machine's clock. Commit
10821d3 changes the supply ring against run 41's commit aec0a1c: its
two TopMetal2 edges stand 5.0 um apart (the kit's rule TM2.bR), and the
VSS edge and taps move 3 um towards the core. Every result from the RTL
to the hand-off views was built in the run, and the sign-off command
ended with SIGNOFF PASS at 10:45. Beside the sign-off command, ``make
picture PICTURE_STAGE=7_eco``, ``make clock-report-signed`` (2 threads
each) and ``make clock-layers`` ran in the clone at a lower priority,
and the two checks of TM2.bR of commit d0bedaa were run from the
repository on the clone's databases and GDS.

1. Stages
=========

The times are the end times of each stage's results.

=================== ======== ======== =============================================================
Stage               Ended    Minutes  Figures
=================== ======== ======== =============================================================
Synthesis           06:45:25 1.5      50,485 logic cells, 9,215 scan flops
Scan to PDN         06:45:44 0.3
Placement           06:53:12 7.5
Clock tree          07:01:57 8.8      setup +0.302 ns, hold +0.116 / +0.100 ns after its repair
Global route        07:15:31 13.6     overflow 0; setup +0.080 ns, hold +0.123 / +0.100 ns
Detailed route      08:09:30 54.0     0 violations after the antenna round
Final               08:09:49 0.3      setup -0.126 ns, hold +0.056 / -0.105 ns (its extraction)
ECO                 09:36:03 86.2     setup +0.168 ns, hold +0.125 / +0.068 ns (its extraction)
GDS                 09:37:53 1.8
Views               09:44    6
Sign-off            10:45    61       SIGNOFF PASS, 28 checks passed
=================== ======== ======== =============================================================

A DEF of the grid stage of 10821d3 differs from that of aec0a1c only in
TopMetal1 and TopMetal2 shapes and in the VSS taps, and signals are
routed on Metal1 to Metal5. Each figure of the table equals run 41's,
and so does each ECO line that run 41's record quotes: 504 and 56 cells
in the repair rounds, 3 buf_8 in the first electrical check, the first
closing check's -0.372 ns of setup and -0.059 ns of hold and its 48
sg13g2_dlygate4sd3_1, whose incremental global route again warned
GRT-0115 with no overflow count and no guide marked congested, and whose
reroute ended with 0 violations (7.4 minutes against 14.0), the second
closing check's 0.1684 / 0.0681 ns with nothing to repair, and the last
extraction's setup, hold, clock slew and port clock lines.

2. Sign-off
===========

``signoff run signoff/vcat_ddc.toml -j 14 --record`` ended:

::

   SIGNOFF PASS vcat_ddc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone's folder; ``signoff
lock`` run from the repository printed LOCK PASS. The record check wrote
the run's 23 figures to ``runs/signoff.csv`` (the vcat_ddc rows) and
compared none. Figures of the command's report:

==================================== ==================================================
Figure                               Run 42
==================================== ==================================================
Setup, func slow                     +0.168 ns (u_h4_extract.lom_event[1] to the
                                     register file's clock gate)
Recovery / removal of rst_n          +0.602 ns slow / +0.114 ns fast
Hold, func and shift                 +0.0681 ns fast (u_h4_extract.byte1_ts[3] to
                                     byte2_ts[3])
Port skew of clk, slow / typ / fast  0.377 / 0.385 / 0.357 ns (at most 0.5)
Clock slew at typical                105.0 ps (at most 150)
Electrical                           no pin over; worst capacitance 60.15 fF at
                                     g_bank[9]'s A_DOUT[11] (at most 64)
Routing, antennas, DRC, LVS          0 violations, 0 nets, 0 markers of the deck run,
                                     0 faults
IR drop at full load                 0.643% VSS (7.72 mV), 0.552% VDD (6.62 mV)
Power, full load, typical            51.97 mW
Cell area, utilization               1,259,997 um2, 57.00%
Wire length                          7.016 m
Logic cells                          50,485
Gate-level runs                      24 of 24 pass
Coverage, mutants                    99.3% lines, 99.0% branches; 27 of 30 and 18 of 20
==================================== ==================================================

3. Own scripts and checks
=========================

=============================== ==========================================
Script                          Result
=============================== ==========================================
Scan chains and shift           8 chains of 1,151 to 1,152 flops, 9,215
                                flops, 1,312 shift cycles, PASS
Reset four-state                84 control bits known in every cycle of
                                1,000 after a 52 ns reset, PASS
Netlist BIST                    12 banks in 20,497 cycles, PASS; bit 17
                                of bank 5 stuck at 0 caught
                                (BIST_FAIL_BANK 0x020), PASS
Power ratios                    full 52.206 mW, idle 4.911 mW (9.41%),
                                quarter 21.748 mW (41.66%), PASS
Gated flip-flops                9,053 of 9,215 (98.24%), PASS
Utilization                     53.23% at the floorplan, 57.00% final
Chip selects, idle and quarter  0 and 0, PASS
Hand-off timing                 24 of 24 figures equal to 0.1 ps, PASS
Hand-off parasitics             221 drivers without parasitics, none
                                with a load, PASS
TM2.bR on the signed GDS        0 markers, PASS (check_wide_space.py of
                                d0bedaa, run from the repository)
Floorplan check                 every item PASS, the wide TopMetal2 item
                                with 16 wide shapes of 76 (d0bedaa, on
                                the placed database)
=============================== ==========================================

The clone's ``make signoff`` predates the wide-space target, so its own
checks did not include it; the check was run on the clone's
``build/flow/eco/vcat_ddc.gds`` at 09:51.

4. Clock report and clock wire
==============================

``make clock-report-signed`` on the ECO database reads every figure of
run 41's report: clk mean 5.673 ns slow (4.388 to 7.001) and 2.249 ns
fast (1.784 to 2.911); clk_bus 1.925 / 0.719 ns; branch means 4.461 ns
(bank 11's gate) to 6.289 ns (the shared gate) slow; port registers of
clk within 0.396 ns of the mean slow and 0.339 ns fast; macro leads
1.256 to 2.347 ns slow and 0.461 to 0.866 ns fast, with 0.101 to 0.454
ns of hold at the macro inputs at the fast corner. The mean insertion
delay misses the 5.0 ns of section 11.1 of the Specification by 0.673
ns, and stays in ``signoff/pending``. ``make clock-layers`` reads 834
mm of routed clock wire over 5,119 nets, 0 on Metal4 over a bank and 96
um on Metal5 over banks.

5. Not done
===========

* No ``signoff run --release`` was made on the run.
* The kit's full deck with its recommended rules was not run on the
  GDS; TM2.bR was checked by the project's own script only.
