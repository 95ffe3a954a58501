========================================
Run 05: global route and detailed route
========================================

Run 05 took the clock tree of run 04 through global routing (commit
b32a455) and into detailed routing (commit b611ca1) with 14
threads, the machine's cores less one.

1. Global route
===============

Global routing ran 30 congestion iterations with the resources of run 04,
attempt d, and left the same two overflows of one track. With
global-route parasitics the stage logged::

    Global route overflow: 2 places
    Global route: setup slow WNS -3.950 ns TNS -718.668 ns, hold slow -1.135 ns, hold fast -1.395 ns
    [INFO RSZ-0034] Found 198 slew violations.
    [INFO RSZ-0036] Found 99 capacitance violations.
    [INFO RSZ-0038] Inserted 288 buffers in 272 nets.
    After electrical repair: setup slow WNS -2.649 ns TNS -371.582 ns, hold slow -1.137 ns, hold fast -1.396 ns
    Overflow after repair: 0 places
    [INFO GRT-0012] Found 501 antenna violations.
    [INFO GRT-0012] Found 285 antenna violations.
    [INFO ANT-0002] Found 0 net violations.

The same stage on eight threads (run 04) had read -7.139 ns before
repair, so the thread count changes the routes and with them the setup
figure by several nanoseconds. Both figures come from routes that detour
round the banks, and the stage no longer repairs timing with them.

The fast-corner hold of -1.4 ns at global route stands against +0.05 ns
after the clock tree with placement parasitics. It was not traced in this
run, because the global routes are not kept in the database, and it is
the first thing to read in the ECO stage's report.

2. Detailed route
=================

The first start stopped at once on the deprecated layer options
(DRT-0509). The second stopped with DRT-0352, because global routing had
marked 82,287 of 679,661 guides as passing an overflowed gcell in one of
its iterations, although the routes after repair reported no overflow.
The stage now writes those guides again unmarked.

The third start routed clean in 28 minutes on 14 threads. The violation
count of each iteration was 48,956, 15,504, 14,673, 519, 28, 6, 6 and 0,
with 7,391,375 um of wire and 591,184 vias. The router's own antenna
check then found 78 nets (84 pins) over the ratio, which the antenna
repair at global route had not foreseen. The stage does not repair them
yet.

3. Final stage and sign-off timing
==================================

After fill (838,198 fill cells beside 68,076 cells), the final stage
extracted the parasitics with the platform's rules and printed::

    Final, extracted: setup slow WNS 0.063 ns TNS 0.000 ns, hold slow -1.243 ns, hold fast -0.597 ns

That setup figure is not borne out. The ECO stage, which reads the SPEF
that the final stage wrote for both corners, read -5.196 ns at the slow
corner on the same database, and sign-off's own extraction read
-6.373 ns. The in-session report of the final stage is wrong and is not
used. Its cause was not found in this run.

Sign-off's timing group was run on the final database before the ECO
(``signoff run --only timing``, with files.odb and files.gds pointed at
build/flow/final in a copy of the configuration that was not committed).
It took 7 minutes and read::

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   1 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1790 pins over; worst clone_1_u_clock_ctrl.g_gate[8].u_timeslot_gate.u_icg/SCE 11.35 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 477 pins over; worst fanout9115/X 823.9 fF (at most 300)
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0__088673_/X 16 (at most 8)
    FAIL  slack        27 of 36 items passed
            fail recovery/func/slow_1p08V_125C: -4.2976 ns, u_core_reset_sync.release_n$_DFF_PN0_/Q to u_clock_ctrl.timeslot_enable[1]$_DFF_PN0_/RESET_B; 1982 of 8892 endpoints miss
            fail setup/func/slow_1p08V_125C: -6.3731 ns, u_clock_ctrl.ts_group[20]$_DFF_PN0_/Q to u_lcas_sink.group_count[3]$_DFF_PN0_/D; 915 of 21260 endpoints miss
            fail hold/func/slow_1p08V_125C: -1.3667 ns, u_reassembly.issue_member[11]$_DFFE_PN0P_/Q to u_mbist.bist_cmp_valid$_DFF_PN0_/SCD; 287 of 21234 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.50775 ns; 537 of 21234 endpoints miss
            fail output_hold/func/fast_1p32V_m40C: -0.002644 ns, u_lcas_sink.lcas_mst[26]$_DFFE_PN1P_/Q to lcas_mst[26]
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.74684 ns (at most 0.5), u_mbist.done$_DFFE_PN0P_/CLK
            fail slew/func/typ_1p20V_25C: 1109.9 ps (at most 150), u_clock_ctrl.ts_active[11]$_DFF_PN0_/CLK; 148 of 9101 pins over
    PASS  exceptions, sdc, constrained, corners

The misses have three causes that the figures show:

* The scan enable and the test enables of the clock gates (SCE, up to
  11.35 ns of slew) are buffered only at placement, where the test pins
  are freed for repair. The clock tree stage moves the root gates and
  their enable flops afterwards, and later repair skips the nets because
  the pins are held by case analysis.
* The reset from ``u_core_reset_sync`` and the provisioning outputs of
  ``u_clock_ctrl`` reach the whole die from the centre band. Their
  buffer trees were built at placement, before the root gates and enable
  flops were moved beside the clock root, and no stage after the tree
  repairs timing with routed parasitics any more.
* The hold misses end mostly on scan inputs (SCD) of flops whose clocks
  come from different gated branches. They are larger at the slow corner
  (-1.37 ns) than at the fast one (-0.51 ns), where the stages before
  routing repaired hold.

The fixes for the next run follow from these: repair_design with the
test pins freed after the root gates move, and setup and hold repair
after the tree on all three corners before routing, so that the routed
database starts within reach of the ECO.

4. ECO
======

An ECO round on the routed database (commit 48570a5's eco.tcl, 14
threads) read the final stage's SPEF for both corners and logged::

    Before the ECO: setup slow WNS -5.196 ns TNS -1570.242 ns, hold slow -1.248 ns, hold fast -0.584 ns
    ECO: 1076 cells added, 3667 resized or moved, 8658 nets to reroute

Removing the wires of 8,658 nets left the detailed router 68,517
violations after its first iteration, which took 20 minutes. The round
was stopped before it finished, so no ECO database or GDS exists. A
round of this size belongs before detailed routing, which the fixes
above provide.

Not checked in this run: the whole sign-off run, DRC and LVS of the GDS,
IR drop and power.
