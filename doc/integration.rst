==============================================================
vcat_ddc Integration Notes
==============================================================

1 Block
=======

vcat_ddc is handed over as one hard block in IHP SG13G2, placed four
times on the grooming chip, once for each line-side STS-12 port. Each
instance is 3464.16 x 2328.48 um (8.066 mm2), so the four take
32.26 mm2. Its regions and timing budgets are given in sections 10 and 11
of the vcat_ddc Specification, and its ports and registers in the
vcat_ddc Interface document. The instances share no signal, so each is
integrated alone, with its own clocks, resets, AHB slave port and test
pins.

Figures below that come from the implementation are those of run 23,
the run of release 1.2, unless they name run 28, the run of release
1.3. Release 1.3 is release 1.2's signed database with one functional
ECO of the LCAS sink (section 13 of the Specification), which changes
no port, pin, region, budget or clock tree, so the figures of run 23
hold for it too. These notes describe release 1.3's hand-off views,
built by make at commit 7766321; its GDS breaks the kit's rule TM2.bR at
two places in the supply ring (section 6.1). The RTL of this revision
is release 1.4, signed off as run 42 (section 10.4 of the
Specification), whose figures stand in its run record and in the
README; these notes do not restate them, apart from the supply taps of
section 6.1.

2 Clocks
========

The block has two functional clocks and no clock of its own making. clk
is the 103 MHz core clock and also the clock of the AHB fabric, so the
fabric, the GFP demapper and the source-side block that reads lcas_mst
and lcas_rs_ack must be on the same clock tree. clk_bus is the 77.76 MHz
clock of the pointer processor and is asynchronous to clk. The chip
constraints must declare the two clocks asynchronous, and every crossing
between them is inside the block. No port is on a divided or generated
clock. In the shift mode both clock ports carry the one 25 MHz shift
clock of the tester.

The clocks and their uncertainty are given below, as in section 7.1 of
the Specification.

======== ============ ========== ============ ============ ==========
Clock    Func period  Frequency  Shift period Setup        Hold
                                              uncertainty  uncertainty
======== ============ ========== ============ ============ ==========
clk      9.708 ns     103.0 MHz  40.0 ns      0.3 ns func, 0.05 ns
                                              0.4 ns shift
clk_bus  12.860 ns    77.76 MHz  40.0 ns      0.4 ns       0.05 ns
======== ============ ========== ============ ============ ==========

Every port budget counts from the clock edge at the block's registers,
not at its clock pin. The chip tree must therefore reach the neighbouring
chip registers at the block's insertion delay, or the difference is taken
from the budget. The insertion delays of run 23 are given below, as the
early and late arrival (5% OCV) at the register that stands nearest the
mean arrival of its clock.

======== ================== ================== ==================
Clock    slow_1p08V_125C    typ_1p20V_25C      fast_1p32V_m40C
======== ================== ================== ==================
clk      4.372 to 4.832 ns  2.803 to 3.098 ns  1.898 to 2.098 ns
clk_bus  1.690 to 1.868 ns  1.065 to 1.177 ns  0.701 to 0.775 ns
======== ================== ================== ==================

The registers on port paths lie within 0.414 ns of that mean at the
slow corner, 0.239 ns at the typical and 0.205 ns at the fast corner
(clk; clk_bus 0.309, 0.194 and 0.123 ns).

3 Resets
========

rst_n resets the clk domain and is the HRESETn of the AHB fabric.
rst_bus_n resets the clk_bus domain. Both are asserted asynchronously.
rst_n must be released in step with clk, within the north budget of
5.3 ns after a rising edge, because the AHB slave and the register file
leave reset on it directly. rst_bus_n may be released at any time, since
it is synchronized inside. Either reset may be asserted alone or with
the other, in any order, and after power-up both must be asserted before
any traffic or register access.

The minimum assertion of each reset, from section 7.2 of the
Specification, is given below.

=========== =============================== ========================
Reset       Minimum length                  With the stated clocks
=========== =============================== ========================
rst_n       4 cycles of clk and of clk_bus  52 ns
rst_bus_n   4 cycles of clk and of clk_bus  52 ns
=========== =============================== ========================

Both resets must be held at 1 for the whole of a scan shift.

4 Pins and Port Budgets
=======================

4.1 Pin placement
-----------------

Each interface stands on one edge, as listed below. The north and south
pins are on Metal2 and the west and east pins on Metal3, at the die
edge.

====== =================================================== =====
Edge   Ports                                               Pins
====== =================================================== =====
West   clk_bus, rst_bus_n, bus_data, bus_spe, bus_j1,      13
       bus_c1
East   out_data, out_group, out_valid, out_ready           69
North  clk, rst_n, ahb_*, irq                              89
South  lcas_mst, lcas_rs_ack, mbist_*, scan_en,            99
       test_mode, scan_in, scan_out
Total                                                      270
====== =================================================== =====

The pointer processor sits beside the west edge and the GFP demapper
beside the east edge. The AHB fabric is far, which is why the north
budgets are the largest.

4.2 Budgets
-----------

The external delays that the chip may use are listed below, counted as
in section 2. Every minimum delay is 0 ns. The block was timed with each
input driven by sg13g2_buf_2 and each output loaded with 20 fF, so a
chip driver must be at least as strong and a chip load at most as large.

================= ======== ========= ============ ===============
Ports             Edge     Direction Clock        Maximum delay
================= ======== ========= ============ ===============
bus_*             west     input     clk_bus      5.1 ns
out_data,         east     output    clk          4.4 ns
out_group,
out_valid
out_ready         east     input     clk          4.9 ns
ahb_* inputs      north    input     clk          5.3 ns
ahb_hrdata,       north    output    clk          5.3 ns
ahb_hreadyout,
ahb_hresp, irq
lcas_*            south    output    clk          4.4 ns
mbist_start       south    input     clk          4.4 ns
mbist_done,       south    output    clk          4.4 ns
mbist_fail
scan_in, scan_out south    both      shift clock  4.4 ns
================= ======== ========= ============ ===============

scan_in[0] counts from clk_bus in both modes, because chain 0 starts on
clk_bus flops. Release 1.3's shift views still count it from clk, so a
chip timed with them must add the difference of the two insertion
delays to its hold check (clk 1.898 ns against 0.701 to 0.775 ns for
the clk_bus registers at the fast corner, run 23). In the shift mode the functional ports are bounded to
one shift cycle (40 ns) without a hold check, since the tester neither
drives nor samples them against the shift clock. scan_en and test_mode
are static in each mode.

In the hand-off SDC the same budgets appear as numbers on set_input_delay
and set_output_delay with a -reference_pin option. The reference pin is
the clock pin of the register whose clock arrival is nearest the mean at
that corner, so the budget counts from the block's mean insertion delay
of section 2.

5 LCAS Return
=============

lcas_mst and lcas_rs_ack go to the source-side block, which carries them
to the far-end source in the reverse direction. In release 1.4 each
value of a group's RS-Ack holds for at least 206,081 cycles of clk, a
multiframe (2.0 ms) at 103 MHz, as section 4.5 of the Specification
gives. Release 1.3 can toggle RS-Ack twice within a multiframe when the
member whose packets come last leaves the freshness (finding F11 of the
vcat_ddc Design Review). The source-side
block must carry the current MST and RS-Ack of every group back in every
multiframe, so that no toggle is lost. The far-end source must not start
a remove while an RS-Ack of the group is outstanding. The member
protocol checked in section 12 of the Specification holds only under
these two conditions.

6 Power
=======

6.1 Supplies and taps
---------------------

The block has the supplies VDD and VSS, and the macros' VDDARRAY pins
are strapped to VDD inside. Each rail is fed only from the chip ring,
through six taps on TopMetal2, three on the north edge and three on the
south edge. The chip ring must bring both rails to all six taps of every
instance, and no tap is taken on the east or west edge. The taps of the
run 23 abstract, the same as runs 15, 19 and 28, are given below, each
8 x 8 um, in um from the lower left corner of the block. The layout of
release 1.4 keeps the VDD taps and moves the VSS taps 3 um towards the
core, to 18.46 to 26.46 um and 2302.02 to 2310.02 um, so that the two
ring edges stand 5.0 um apart.

====== ========================== ====================== ======================
Rail   x ranges                   South edge y           North edge y
====== ========================== ====================== ======================
VDD    573.475 to 581.475,        5.46 to 13.46          2315.02 to 2323.02
       1728.08 to 1736.08,
       2882.685 to 2890.685
VSS    as VDD                     15.46 to 23.46         2305.02 to 2313.02
====== ========================== ====================== ======================

In release 1.3's GDS, as in releases 1.1 and 1.2, the two 8 um ring
edges stand 2.0 um apart over their whole length, which breaks the
kit's rule TM2.bR (5.0 um beside TopMetal2 wider than 5.0 um over a run
of more than 50.0 um) at two places, centred at (1732.08, 14.46) and
(1732.08, 2314.02). The sign-off command's deck run does not report the
rule. The chip's DRC sees the two markers inside each instance.

6.2 IR drop share
-----------------

The block's share of the static IR drop is 2% of the supply per rail at
1.25 times full-load power, measured from its taps, which is 1.6% at
full-load power because the drop is linear in current. At the 1.2 V
nominal supply that is 24 mV at 1.25 times full load. The drops of the
levels add, so the chip grid from the pads to the taps of each instance
must be held to the chip's total budget less this share. In run 23 the
block's static drop at full-load power was 6.97 mV (0.58%) on VDD, worst
at clkbuf_3_0_0_shared_clk (1238.6, 1217.7 um), and 7.34 mV (0.61%) on
VSS, worst at clkbuf_1_1_0_shared_clk (1386.0, 956.0 um), both in the
centre band.

6.3 Power figures
-----------------

The standard-cell power of one instance at the typical corner in the
three workloads of section 8.1 of the Specification is given below. The
figures of run 23 come from the ECO netlist with its extracted
parasitics, each over a 500 us window, and leave the macros out. The
twelve macros add 0.097 mW at full load, 0.010 mW idle and 0.031 mW at
quarter load.

============ ===================== ===============
Workload     Standard-cell power   Of full load
============ ===================== ===============
Full load    50.72 mW              100%
Idle         4.16 mW               8.19%
Quarter load 20.31 mW              40.04%
============ ===================== ===============

Idle means nothing provisioned with both clocks running, which is the
standby case of an unprovisioned port. Four instances at full load draw
about 203 mW of standard-cell power (release 1.1: 267 mW).

7 Placement, Halo and Layers
============================

The block is placed unrotated (R0), as its budgets and neighbours
assume. A rotation by 90 degrees would put the supply taps on edges that
the chip ring does not feed. The outline holds
a 25.44 um margin on the west and east and 26.46 um on the south and
north between the core and the die edge, which carries the block's own
ring and its pins. No chip halo beyond the kit's spacing rules is
needed, but the pins must be reached from outside the outline on their
own layer, so a routing channel must be left along each pin edge.

The use of each layer by the block is given below.

============ ======================================= ====================
Layer        Use inside the block                    Chip use over it
============ ======================================= ====================
Metal1       standard-cell rails and signals         none
Metal2       signals, north and south pins           none
Metal3       signals, west and east pins             none
Metal4       signals (macros block most of it)       none
Metal5       signals and grid straps over the macros none
TopMetal1    vertical grid                           none
TopMetal2    horizontal grid, ring edges and taps    none
============ ======================================= ====================

The abstract obstructs every layer over the whole outline, so no chip
route or chip grid strap may cross an instance.

8 Test
======

8.1 Modes
---------

The modes and the values that the chip must hold on the test pins are
given below.

====== ======= ========= ===== ========= ====================================
Mode   scan_en test_mode rst_n rst_bus_n Clocks
====== ======= ========= ===== ========= ====================================
func   0       0         any   any       clk 103 MHz, clk_bus 77.76 MHz
shift  1       1         1     1         25 MHz shift clock on both ports
====== ======= ========= ===== ========= ====================================

In shift every clock gate is open through its SCE pin and every reset
synchronizer passes its reset pin straight through. No capture mode is
constrained.

8.2 Scan chains
---------------

The block has full scan in eight chains, from scan_in[n] to scan_out[n].
The chains of run 23 are given below. Their order, flop by flop, is in
the hand-off file vcat_ddc_scan_chains.txt.

======= ======== ==============================================
Chains  Flops    Notes
======= ======== ==============================================
0       1,139    one lockup latch (scan_lockup_0) after flop
                 284, where the chain passes from clk_bus to
                 clk
1 to 7  1,139    on clk alone, no lockup latch
Total   9,112
======= ======== ==============================================

A load takes 1,139 shift cycles, about 46 us at 25 MHz. In run 23 a
simulation of the final netlist shifted every chain for 1,299 cycles, a
full load and 160 bits more, and all 9,112 flops were traced.

8.3 Memory BIST
---------------

The BIST tests all twelve banks at once with March C- and two
backgrounds, and its length is given in section 9.2 of the
Specification. It is started by a rising edge of mbist_start or by a
register write, and only while no timeslot of the block is provisioned,
so it belongs to bring-up or to a port taken out of service. A start
while a timeslot is provisioned is refused and flagged. mbist_done
rises at the end, and mbist_fail and the BIST_FAIL_BANK register give
the result. All twelve macros are active together during a run. The
hand-off includes a simulation of the BIST on the final netlist with all
banks at once. In run 23 it took 20,497 cycles from the start edge to
mbist_done and passed, and with one bit of bank 5 stuck at 0 it raised
mbist_fail with BIST_FAIL_BANK at 0x020.

9 Hand-off Views
================

9.1 Views
---------

The views below are built by make from a clean checkout, from the routed
database of the functional ECO of release 1.3, which edits release 1.2's
signed database (section 13 of the Specification). The corners are slow_1p08V_125C with maximum
RC, typ_1p20V_25C with nominal RC and fast_1p32V_m40C with minimum RC.
The macro's fast Liberty is characterized at -55 C and is used with the
cells' -40 C view.

=============================== ============================================
File                            Content and how it is made
=============================== ============================================
vcat_ddc.gds                    layout, streamed from the functional ECO's
                                DEF with KLayout
vcat_ddc.lef                    abstract with pins, taps and an obstruction
                                on every layer (OpenROAD
                                write_abstract_lef)
vcat_ddc.v                      netlist without supply pins, fill cells
                                left out (write_verilog)
vcat_ddc_pg.v                   netlist with VDD and VSS on every cell and
                                macro, fill cells left out (write_verilog
                                -include_pwr_gnd)
vcat_ddc_slow.lib,              timing models of the func mode at the slow
vcat_ddc_fast.lib               and fast corners, timed with that corner's
                                SPEF (write_timing_model)
vcat_ddc_shift_slow.lib,        timing models of the shift mode at the slow
vcat_ddc_shift_fast.lib         and fast corners, from the shift SDC
vcat_ddc_slow.spef,             parasitics of each corner, see section 9.2
vcat_ddc_typ.spef,
vcat_ddc_fast.spef
vcat_ddc_func_slow.sdc and      constraints of each mode and corner, see
five more, MODE_CORNER          section 9.3
vcat_ddc_scan_chains.txt        scan chain order, traced from scan_in to
                                scan_out in the routed database
=============================== ============================================

The routed database, the power figures of section 6.3, the IR report and
the BIST simulation on the final netlist are handed over beside these
files.

Each view serves the chip-level checks given below. Every timing model
is written in an OpenROAD session of its own, with one mode and one
corner loaded, so the fast views carry the fast corner's delays.

=============================== ============================================
Chip-level check                Views
=============================== ============================================
Functional setup                vcat_ddc_slow.lib, or for flat timing the
                                netlist, vcat_ddc_slow.spef and
                                vcat_ddc_func_slow.sdc
Functional hold                 vcat_ddc_fast.lib, or the netlist,
                                vcat_ddc_fast.spef and vcat_ddc_func_fast.sdc
Scan shift setup and hold       vcat_ddc_shift_slow.lib and
                                vcat_ddc_shift_fast.lib, or the netlist with
                                the SPEF and shift SDC of the corner
Typical-corner timing, power    the netlist, vcat_ddc_typ.spef and the typ
                                SDC of the mode (no typical Liberty view)
Placement, routing, grid        vcat_ddc.lef, and vcat_ddc.gds for the
                                chip's DRC and LVS (vcat_ddc_pg.v)
Scan pattern generation         vcat_ddc_scan_chains.txt and vcat_ddc.v
=============================== ============================================

scan_en and test_mode are held by case analysis in both modes (0 in
func, 1 in shift), so no view carries timing arcs for them. The chip
must set them before the first shift clock and hold them steady while
it shifts. The shift views hold scan_in setup and hold arcs and the
clock to scan_out arcs; their scan arcs equal the func views', which
constrain the scan ports too.

9.2 Parasitic corners
---------------------

The parasitics are extracted once, by OpenRCX in the ECO stage with the
kit's pattern rules, which the flow platform carries too. Sign-off times the slow corner at maximum RC and
the fast corner at minimum RC, which for this kit it takes as the
nominal extraction with every capacitance 12% higher or lower and the
resistance unchanged. The SPEF of each corner carries that factor in its
capacitance unit (1.12, 1 and 0.88 PF), so its values are those of the
one extraction. The kit also holds separate minimum, nominal and maximum
rule sets for OpenRCX, which vary resistance by about 23% and
capacitance by about 11%, but these are not used, so that the views
match the sign-off timing.

9.3 Constraints
---------------

The flow's constraints count the port budgets from the mean clock
arrival by a procedure that runs in the timer. The hand-off SDC is
written from the routed database after that procedure has run, with each
budget a number counted from the reference register that the procedure
chose at the corner, as in section 4.2. It depends on no script,
procedure or environment variable, so one file is given for each mode
and corner. Budgets turned into plain numbers from the reference
register's arrival read port hold up to 137 ps worse than sign-off on
the views of run 12, so the reference pin is kept. Clock uncertainty, 5% early and late derates on
cells and nets, case analysis, drivers, loads and every path exception
are in the file. Sign-off also times recovery, removal and clock gating
checks, which are switched on in the timer, not in the SDC.

A plain OpenSTA session that reads only the netlist, the corner's SPEF,
the kit's and the macro's Liberty of the corner and the SDC reproduces
the sign-off figures. make handoff-check compares them, and fails on a
difference of more than 5 ps. With the reference pin kept, all 24
figures matched exactly on the views of run 12. In run 15 the check
still read the earlier SDC, with each budget a plain number, and its
hold figures were 29 to 500 ps worse than sign-off. With the
current SDC (commit 36b47c6) on the views of run 15 all 24 figures
matched to 0.1 ps, and so they did on the views of run 19 (make signoff
at commits 7beabb5 and 870de4a) and of run 23 (make signoff at commits
84fa804 and 038e4e0).

The sign-off figures of run 23 are given below, as worst setup and hold
slack of each mode and corner. The func setup figures are the recovery
check of rst_n into u_regs.overrun_count[95]; the worst data setup is
+0.125 ns at the slow corner.

====== ================ ============ ===========
Mode   Corner           Setup        Hold
====== ================ ============ ===========
func   slow_1p08V_125C  0.055 ns     0.114 ns
func   typ_1p20V_25C    1.591 ns     0.131 ns
func   fast_1p32V_m40C  2.477 ns     0.076 ns
shift  slow_1p08V_125C  19.194 ns    0.114 ns
shift  typ_1p20V_25C    19.352 ns    0.131 ns
shift  fast_1p32V_m40C  19.434 ns    0.076 ns
====== ================ ============ ===========

10 Known Limitations
====================

The limitations below apply to the views of release 1.3 (run 28), whose
timing equals run 23's.

* The registers on clk port paths spread up to 0.414 ns from the mean
  arrival at the slow corner (0.239 ns typical, 0.205 ns fast), within
  the 0.5 ns that sign-off allows. The views time each port path with
  its own register's arrival, but a chip model that takes one insertion
  delay for the whole block is off by up to that spread.
* The recovery of rst_n into the register file keeps +0.055 ns at the
  slow corner (release 1.1: +0.117 ns), since its capture register is
  clocked 0.47 ns before the clock's mean. The chip must release rst_n
  within the full 5.3 ns budget of section 4.2; it has no margin to give.
* The hand-off SDC and the insertion delays of section 2 belong to this
  layout and change with every new routing.
* There is no typical Liberty view. The shift views carry no arcs for
  scan_en and test_mode, which both modes hold by case analysis
  (section 9.1).
* Timing analysis of release 1.3's views (make handoff-parasitics in
  runs 26 and 28, at each of the three corners) finds 229 drivers without
  parasitics, none of them with
  a load, so none has a wire to extract: nine AHB inputs that reach no
  cell (ahb_haddr[1:0], ahb_htrans[0] and ahb_hwdata[31:26]), 192 logic
  cells whose outputs nothing reads (128 sg13g2_nand2_1 and 64
  sg13g2_inv_1 on u_xbar_out.channel_a and channel_b, which a keep
  attribute holds in the netlist), and 28 clock buffers that the clock
  tree passes left without a load. Run 23's views give the same 229.
  Every net with a load has parasitics at every corner.
