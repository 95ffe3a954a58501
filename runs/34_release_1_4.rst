===========================
Run 34: release 1.4
===========================

Run 34 is the layout of release 1.4, made once as a new run from the
RTL in the outline fixed at the freeze. A new run is needed because the
release changes the RTL in seven places (review findings F1 to F5, F10
and F11) and counts scan_in[0] from clk_bus in the shift constraints
(F8), which no ECO of release 1.3's database could carry. The RTL is
that of commit 04849a8, which adds the RS-Ack hold of section 4.5 of the
Specification (78 flip-flops) to the RTL of run 32, and the flow is
unchanged from ae8b516. Run 32 laid out the RTL before the hold and
ended SIGNOFF PASS, so the hold is the only difference in the inputs.

Commit 04849a8 was cloned into a new folder with an empty build folder,
and ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` started at 16:05 on
the machine's clock, with the flow at its pinned 12 threads. Beside it
ran testbench builds and runs of up to 4 threads and sign-off's bench
and mutant groups at 3 threads on the head of main.
At 17:58, during detailed routing, the clone was fast-forwarded to
commit 3c00e5f. That commit adds the RS-Ack hold run to the testbench
and to sign-off's bench list, runs it in ``make stage-depth`` and adds
documents and run records. It changes no file that the flow reads, so
the layout is that of 04849a8, and the sign-off command and own scripts
ran on the testbench and configuration of 3c00e5f.

1. Stages
=========

The times are the end times of each stage's results.

=================== ======== ======== =============================================================
Stage               Ended    Minutes  Figures
=================== ======== ======== =============================================================
Synthesis           16:07:26 1.7      50,485 logic cells (826,245 um2, buffers, ties and macros
                                      excluded), 485 clock gates (445 inferred, 40 from the RTL)
Scan to PDN         16:07:47 0.4
Placement           16:18:32 10.8
Clock tree          16:30:26 11.9     311 delay cells, largest lateness +0.281 ns; port passes:
                                      392, 81 and 5 port registers beyond 0.30 ns before each;
                                      setup -0.014 ns, hold +0.107 / +0.100 ns after its repair;
                                      no shift hold buffer
Global route        16:47:57 17.5     overflow 0; setup +0.087 ns, hold +0.156 / +0.100 ns
                                      after its repair
Detailed route      18:19:40 91.7     0 violations after the antenna round (859 diodes)
Final               18:20:00 0.3      setup -0.219 ns, hold +0.064 / -0.031 ns (ECO extraction)
ECO                 20:02:17 102.3    411 and 31 cells added in two rounds, 123 diodes; setup
                                      -0.008 ns, hold +0.134 / +0.008 ns (its extraction)
GDS                 20:05:17 3.0
=================== ======== ======== =============================================================

Setup and hold are the flow's own, at the slow corner for setup and at
the slow and fast corners for hold. The flow took 3 h 57 min to the ECO
database and 4 h 0 min to the GDS, 40 min more than run 32, of which
20 min in detailed routing and 16 min in the ECO stage. The ECO stage
repaired and rerouted as its log shows:

::

   Round 1, before repair: setup slow WNS -0.219 ns TNS -0.564 ns, hold slow 0.064 ns, hold fast -0.031 ns (TNS -0.031 ns)
   ECO round 1: 411 cells added, 51 resized or moved, 919 nets to reroute
   Round 2, before repair: setup slow WNS 0.004 ns TNS 0.000 ns, hold slow 0.134 ns, hold fast 0.049 ns (TNS 0.000 ns)
   ECO round 2: 31 cells added, 1 resized or moved, 64 nets to reroute
   Electrical check 1, extracted with margin 1.05: setup slow WNS -0.159 ns TNS -0.508 ns, hold slow 0.123 ns, hold fast 0.042 ns (TNS 0.000 ns)
   Electrical check 1: 1 cells added, 13 resized or moved, 66 nets to reroute
   Electrical check 2, extracted with margin 1.05: setup slow WNS -0.151 ns TNS -0.492 ns, hold slow 0.129 ns, hold fast 0.011 ns (TNS 0.000 ns)
   Electrical check 2: 0 cells added, 1 resized or moved, 2 nets to reroute
   After the ECO, extracted: setup slow WNS -0.008 ns TNS -0.008 ns, hold slow 0.134 ns, hold fast 0.008 ns (TNS 0.000 ns)

Round 2 left +0.004 ns before its reroute. The reroute of round 2, the
antenna rounds after it (123 diodes) and the electrical checks'
reroutes changed the wires of the repaired paths, and no setup repair
follows them, so the stage ended at -0.008 ns (TNS -0.008 ns, one
endpoint) on its own extraction. In run 32 the same sequence ended at
+0.190 ns.

.. image:: 34_route.png

The picture (``make picture PICTURE_STAGE=7_eco`` on this run's
database, made beside the sign-off run with 2 threads) shows the routed
cells after the ECO, with fill left out.

2. Outline
==========

The floorplan stage placed the core at the freeze's size:

::

   Outline: cells 967253 um2, macros 3167354 um2, core 3413.28 x 2275.56 um
   Die area:                 ( 0 0 ) ( 3464160 2328480 )

The die is 3464.16 x 2328.48 um (8,066,226 um2), within the goal of
8,066,000 to 8,066,500 um2 and equal to releases 1.3's and run 32's.

3. Clock tree
=============

The port step moved no block gate. Its passes read:

::

   Pass 1: clk registers 8931, mean arrival 5.749 ns; port registers 876, 4.991 to 7.267 ns, mean 5.804 ns, 392 beyond 0.30 ns
   Pass 1: 0 block gates moved, 29 late groups, 14 moved to earlier clock nets, 15 on taps of their own, 114 early registers behind 36 strings of buffers
   Pass 2: clk registers 8931, mean arrival 5.748 ns; port registers 876, 5.345 to 6.976 ns, mean 5.622 ns, 81 beyond 0.30 ns
   Pass 3: clk registers 8931, mean arrival 5.751 ns; port registers 876, 5.375 to 6.039 ns, mean 5.639 ns, 5 beyond 0.30 ns
   No net for block gate u_mbist.u_bist_gate.u_icg/CLK at 4.062 ns, target 3.774 ns

The BIST block gate found no earlier net in any pass. Its port
registers are among the 876, and the passes moved its registers
instead. The mean arrival of clk at the tree stage, 5.75 ns, is 0.22 ns
later than run 32's 5.53 ns, with 78 more registers.

The own clock report (``make clock-report-signed`` in the run's
folder, on the ECO database with the ECO's extraction, run beside the
sign-off run with 2 threads) reads:

::

   Insertion delay at the registers
   Clock    Corner    Pins  Minimum     Mean  Maximum
   clk      slow      8931    4.154    5.339    6.734
   clk      fast      8931    1.668    2.107    2.778
   clk_bus  slow       284    1.475    1.922    2.114
   clk_bus  fast       284    0.550    0.718    0.790

   Port registers (deviation: largest distance from the mean over every register of the clock)
   Clock    Corner    Pins  Minimum  Maximum Port mean Clock mean Deviation Over 0.5
   clk      slow       876    4.909    6.025     5.258     5.339     0.686      21
   clk      fast       876    1.903    2.520     2.063     2.107     0.413       0
   clk_bus  slow        11    1.587    1.630     1.620     1.922     0.335       0
   clk_bus  fast        11    0.595    0.614     0.610     0.718     0.123       0

From the tree stage to the ECO database the clock's mean at the slow
corner came 0.41 ns earlier (5.751 to 5.339 ns), while the latest port
register stayed where it was (6.039 to 6.025 ns). The latest port
register went from 0.288 ns after the mean at the tree stage to 0.686
ns after it on the ECO database. In run 32 the same comparison gave
5.531 to 5.217 ns for the mean and 6.236 to 5.662 ns for the latest
port register. The 21 registers over 0.5 ns are the BIST result
registers u_mbist.done and u_mbist.fail (+0.686 and +0.685 ns), behind
the BIST block gate that found no earlier net in any pass of the port
step, and 19 read-data registers of the register file,
u_regs.read_word[416] to [434] (+0.501 to +0.566 ns). They were listed
by a copy of ``report_clock_tree.tcl`` with one more loop, run outside
the repository on the ECO database with the ECO's extraction; their
clock chains were not traced.

The mean insertion delay of clk, 5.339 ns at the slow corner, misses
the 5.0 ns of section 11.1 of the Specification by 0.339 ns (run 32:
5.217 ns). The shared gate's branch, 2,476 registers, reads 5.853 ns
(run 32: 5.674 ns over 2,398).

4. Sign-off and own scripts
===========================

``make signoff`` ran the sign-off command with ``--record`` on the ECO
views from about 20:08, with the own scripts beside it, and ended:

::

   SIGNOFF FAIL vcat_ddc (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed, among them bench (16 of 16), gatesim (24 of
24), mutants, equivalence, crossings, DRC, LVS, routing, electrical,
power and IR. The two failed groups read:

::

   FAIL  slack        35 of 36 items passed, 4068 s
         fail setup/func/slow_1p08V_125C: -0.008216 ns (at least 0), g_bank[11].u_bank.u_sram.u_macro/A_DOUT[6] to g_bank[11].u_bank.entry_data[70]$_DFFE_PN0P_/D; 1 of 21538 endpoints miss, by 0.008216 ns in all
   FAIL  clocks       12 of 16 items passed, 4416 s
         fail port_skew/func/slow_1p08V_125C/clk: 0.65337 ns (at most 0.5), u_mbist.done$_DFFE_PN0P_/CLK at 5.738, mean 5.085; 14 of 876 port registers over
         fail slew/func/typ_1p20V_25C: 717.98 ps (at most 150), g_bank[2].u_bank.round_rank_held[2]$_DFF_PN0_/CLK; 3 of 9216 pins over
         fail port_skew/func/typ_1p20V_25C/clk: 0.53686 ns (at most 0.5), u_mbist.done$_DFFE_PN0P_/CLK at 3.802, mean 3.265; 2 of 876 port registers over
         fail slew/shift/typ_1p20V_25C: 717.98 ps (at most 150), g_bank[2].u_bank.round_rank_held[2]$_DFF_PN0_/CLK; 3 of 9216 pins over

The setup miss is the ECO stage's last figure (section 1), on the path
from bank 11's data output to its entry register. The port skew is the
BIST result registers and the register file's read words of section 3,
measured against sign-off's mean of 5.085 ns. The clock slew of 718 ps
on three clock pins of bank 2's branch was not seen by any stage of the
flow; its net was not traced for this record. Each miss stands in
``signoff/pending``, with the mean insertion delay under a key of the
project's own.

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
Utilization                     53.23% at the floorplan, 57.10% final
Power, full load                51.710 mW standard cells
Power ratios                    idle 8.76%, quarter load 41.24%
Unprovisioned selects           idle 0, quarter 0
=============================== ==========================================

The hand-off timing check (every figure equal to sign-off's) and the
parasitics check passed. The record group wrote 23 figures to
``runs/signoff.csv`` in the run's clone. They are not taken into the
repository, since the layout is not signed off.

5. Not checked
==============

* No repair of the -0.008 ns setup miss or of the port-register window
  was tried on this database. Both need a change of the flow (review
  findings F12 and F9) and a new release run.
* The clock chains of the 21 late port registers were not traced.
* The sign-off command and own scripts ran on the testbench of 3c00e5f,
  not on later testbench changes.
