============================================================
Run 12: make signoff from a clean checkout with the new tree
============================================================

Run 12 is ``make signoff`` in a clean clone of commit 6b88521, with 8
flow threads and ``JOBS=12``, started at 22:54 on the wall clock of the
run. It is the first whole run with the RTL that no longer drops the
provisioning mask to clk_bus (commit 8536df1), the wire values fitted to
sign-off's extraction and the extraction read with sign-off's corner
scaling (run 09, commit e5a21f6), timing repair with global-route
parasitics, the tree settings and the port register step of run 11
(commits 2b15b2f and 6b88521), the timed rst_n release (commit f66da2a)
and the new hand-off views and their timing check (commit c1cfdc9). Other
runs shared the machine (a global route and detailed route of run 13 at
4 and 6 threads, CI, and testbench and mutant runs), which slowed the
wall clock but not the results, since every stage pins its threads.

1. Placement
============

Synthesis maps 48,926 logic cells (808,589 um2) and 9,112 scan flops,
12 more than at the freeze. Placement is timed with the fitted wire
values, which read run 08's placement at -1.834 ns where the platform's
values read +0.176 ns, so placement repair worked harder and left more
cells::

    Core 3413.28 x 2275.56 um, cells 1042946 um2, macros 3167354 um2, utilization 54.21%
    Setup, slow corner: WNS 0.257 ns, TNS 0.000 ns
    Scan chains: 8, 9112 flops, lengths 1139 to 1139 (0.0% spread)

2. Clock tree
=============

The tree stage used run 11's settings (buffers every 300 um, buf_4
leaves, no dummy loads) and, with the fitted wire values, inserted more
delay buffers than run 08 did (1,042 on clk against 898)::

    [INFO CTS-0036]  inserted 1042 delay buffers
    Clock gate drivers: 104 buffers
    Leaf clock nets: 616 buffers
    Port registers: 378, clock arrival 5.741 to 7.427 ns, mean 6.514 ns
    Port registers: 23 late groups, 21 moved to earlier clock nets, 1 on taps of their own, 156 early registers behind 40 strings of buffers
    After the tree: setup slow WNS -2.902 ns TNS -324.517 ns, hold slow -1.638 ns, hold fast -0.672 ns
    Round 2, legalized: setup slow WNS 0.191 ns TNS 0.000 ns, hold slow 0.104 ns, hold fast 0.100 ns

The clock report of the tree stage's database (``make clock-report``,
placement estimate, derated arrivals) reads:

============================== ========= ========= ========= ==========
Figure                         Minimum   Mean      Maximum   Largest
                                                             distance
============================== ========= ========= ========= ==========
clk, all registers, slow       2.269     5.987     7.713
clk, all registers, fast       0.948     2.435     3.017
Ungated root of clk, slow      2.269     7.019     7.713
Shared branch, slow            4.659     5.890     6.416
Port registers of clk, slow    6.283     6.652     7.713     1.060
Port registers of clk, fast    2.515     2.676     3.017     0.341
============================== ========= ========= ========= ==========

The clock cells draw 31.9 mW at the slow corner with every gate open,
6.3 mW on the ungated root and 6.9 mW on the shared branch. The mean
insertion delay at the slow corner (5.99 ns) is over the 5.0 ns budget of
section 11.1 of the specification, and the ungated root stands about
1.1 ns later than the gated branches, which the builder's delay strings
put there.

The port register step made the largest distance from the mean worse,
0.91 ns before it and 1.06 ns after it. It had hung two late alarm
registers of u_regs on a net driven by a fine-grain clock gate 300 um
away, whose weak drive left them at 7.71 ns against an estimate near the
mean. Commit 98c2c9c lets only tree buffers' nets qualify. Rerun on this
run's tree database, the step then gives 0.62 ns at the slow corner and
0.22 ns at the fast corner, and 0.618 and 0.217 ns after the tree's
repair (4 threads, outside this run).

The macro clocks lead their interface registers by 0.55 to 1.83 ns at
the slow corner and 0.22 to 0.69 ns at the fast corner, below the 1.5 ns
aimed at, with the worst hold at a macro input of +0.12 ns at the slow
corner and +0.10 ns at the fast corner after the tree's repair.

3. Global route
===============

The global-route stage repaired setup and hold with global-route
parasitics after its electrical repair. The repair reached +0.093 ns in
its own estimate, but legalizing and rerouting its 444 hold buffers and
other changes detoured nets, and the stage ended far off::

    Global route: setup slow WNS -4.361 ns TNS -153.923 ns, hold slow -0.603 ns, hold fast -0.497 ns
    After electrical repair: setup slow WNS -0.525 ns TNS -8.333 ns
    After timing repair: setup slow WNS -3.863 ns TNS -150.883 ns, hold slow 0.027 ns, hold fast -0.157 ns
    Overflow after repair: 0 places

The worst path of the saved database runs through a nor2_1 that drives
0.719 pF with a slew of 9.17 ns into a clock gate's enable, and 80 pins
break the slew or capacitance limit, none of which any repair at that
stage saw. Commit b12c79e follows each timing repair with electrical
repair and repeats the pair once. Its global-route stage, run on this
run's tree database with 4 threads (run 13), logged::

    Round 1, after timing repair: setup slow WNS -3.863 ns TNS -150.883 ns
    Round 1, after electrical repair: setup slow WNS -0.242 ns TNS -7.028 ns
    Round 2, after timing repair: setup slow WNS -0.134 ns TNS -0.134 ns, hold slow 0.111 ns, hold fast 0.097 ns
    Round 2, after electrical repair: setup slow WNS 0.085 ns TNS 0.000 ns, hold slow 0.111 ns, hold fast 0.092 ns
    Overflow after repair: 0 places

Its first figures equal this run's, so the stage repeats at 4 threads,
and it ends with no overflow and setup met on the calibrated estimate,
which is the state in which detailed routing should start. Run 12 itself went on to detailed routing at -3.863 ns.

4. Detailed route and final stage
=================================

The detailed route started at 23:28 and ended at 00:56, slowed by run
13's routing beside it. It ended with no violation (46,434, 12,107,
10,791, 206, 23 and 0 in its iterations), 7,046,524 um of wire and
578,366 vias. Its antenna round found 483 violations and placed 1,066
diodes, and 46 nets stayed over the ratio after it. The final stage
placed 830,105 fill cells beside 71,774 cells and read its own
extraction with sign-off's capacitance scaling (1.12 at the slow corner,
0.88 at the fast corner)::

    Final, extracted: setup slow WNS -3.041 ns TNS -113.341 ns, hold slow -0.130 ns, hold fast -0.189 ns

Run 08's final stage read -4.553 ns with its extraction unscaled, which
is about -5.9 ns with the scaling (run 08's final database reread at
commit e5a21f6).

.. image:: 12_route.png

The picture (``make picture PICTURE_STAGE=5_2_route``) shows the routed
database before fill.

5. ECO
======

The ECO stage read the final stage's extraction with the same scaling,
so its first round started from sign-off's view of the routed database.
It logged, with its own estimate before each reroute::

    Round 1, before repair: setup slow WNS -3.041 ns TNS -113.341 ns, hold slow -0.130 ns, hold fast -0.189 ns
    Round 1, after electrical repair: setup slow WNS -1.030 ns TNS -99.490 ns
    Round 1, after timing repair: setup slow WNS 0.033 ns TNS 0.000 ns, hold slow 0.104 ns, hold fast 0.100 ns
    ECO round 1: 818 cells added, 54 resized or moved, 1680 nets to reroute
    Round 2, before repair: setup slow WNS -0.328 ns TNS -14.596 ns, hold slow 0.047 ns, hold fast 0.043 ns
    Round 2, after timing repair: setup slow WNS 0.104 ns TNS 0.000 ns, hold slow 0.101 ns, hold fast 0.100 ns
    ECO round 2: 95 cells added, 6 resized or moved, 192 nets to reroute
    After the ECO, extracted: setup slow WNS -0.036 ns TNS -0.073 ns, hold slow 0.045 ns, hold fast 0.047 ns

The second round started 0.36 ns below the first round's estimate, where
run 08's started 9.47 ns below it. Each round's reroute ended with no
violation, its antenna rounds took the violations from 71 to 8 and from
8 to 3, and the stage's antenna check found no net over the ratio. The
stage took 57 minutes.

6. Sign-off
===========

The whole sign-off run (``JOBS=12``) ended::

    SIGNOFF FAIL vcat_ddc (not signed off): 24 passed; failed: gatesim, record; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Its open and failed items are given below.

=============== ================================================================
Group           Result
=============== ================================================================
slack           setup -0.036 ns at the slow corner on 4 of 21,278 endpoints
                (TNS -0.073 ns), u_clock_ctrl.ts_group[35] to
                u_lcas_sink.mst_ok[12]; hold, recovery and removal met at
                every corner in func and shift
clocks          port skew on clk 2.056 ns slow, 1.205 ns typical, 0.772 ns
                fast (at most 0.5), 717 of 874 port registers over; clock
                slew met
electrical      fanout 16 on 26 clock buffer outputs (at most 8),
                capacitance up to 334.6 fF on 12 pins (at most 300), slew
                0.635 ns on g_bank[5] A_REN (at most 0.595)
gatesim         the lcas run on the final netlist gave no verdict within 20
                minutes, so the bist and regs runs were not made
record          six figures differ from ``runs/signoff.csv``, which holds
                run 08's: setup -0.036 against -2.168 ns, power 67.1
                against 74.1 mW, wire 7.08 against 7.30 m, exceptions 23
                against 24, excepted endpoints 955 against 2,373, maximum
                delays 57.5 against 61.9 ns
=============== ================================================================

The worst setup path is launched at 6.80 ns through 52 of the builder's
delay buffers on the ungated root, and captured at 5.92 ns, so the
ungated root's lateness costs it about 0.9 ns. The port registers now
number 874, since rst_n has a port budget (commit f66da2a), so the
register file's flops that rst_n releases count, and those on the
ungated root stand up to 2.06 ns after the mean. The gate-level lcas run
is longer than before (81 frames), and other runs loaded the machine
while it ran.

Sign-off's power group read 67.1 mW at full load (typical corner, no
unannotated pin), and its static IR drop is 10.9 mV (0.91%) on VDD and
17.2 mV (1.44%) on VSS against 1.6%, with the six taps of each rail on
the north and south edges. The VSS map (``make ir-maps``, full red at
1.6%) shows the worst drop in the centre band:

.. image:: 12_ir_vss.png

DRC (the kit's main deck), LVS, antennas, equivalence, crossings,
coverage and mutants passed.

The own scripts logged::

    SCAN SHIFT PASS: 8 of 8 chains, 9112 flops, lengths 1139 to 1139, 1299 shift cycles at 25 MHz
    RESET FOUR-STATE PASS: 8 of 8 control outputs (84 bits) known in every cycle of 1000 after a 52 ns reset
    NETLIST BIST PASS: 12 banks at once, March C- in 20497 cycles, mbist_fail 0, BIST_FAIL_BANK 0x000
    NETLIST BIST FAULT PASS: bit 17 of bank 5 stuck at 0 caught, mbist_fail 1, BIST_FAIL_BANK 0x020 after 20497 cycles
    Gated flip-flops: 8950 of 9112 (98.22%), limit at least 90%
    Utilization at floorplan: 52.99%, target 53% within 1.0 points
    idle            7.505        0.010    500.0 us   11.14% at most 15% PASS
    quarter        30.765        0.031    500.0 us   45.67% at most 45% FAIL
    UNPROVISIONED SELECTS PASS: idle 0, quarter 0

At full load the standard cells drew 67.359 mW (clock 48.233 mW), at
quarter load 30.765 mW (clock 21.788) and at idle 7.505 mW (clock
6.743), with activity on 100% of the pins over 500 us windows of the
netlist runs, at the typical corner with the ECO stage's extraction. Run
08 drew 74.363, 35.647 and 8.125 mW. The SRAM's typical view is the
only one with power, so the macro figures (0.097 mW at full load) are
estimates.

The hand-off check (``make handoff-check``) then timed the hand-off
views alone in plain OpenSTA sessions and ended ``HANDOFF TIMING FAIL``,
so ``make signoff`` failed on it as well as on the sign-off verdict.
Setup matched sign-off to the picosecond in every mode and corner, and
so did hold at the slow and typical corners in func, but hold at the fast
corner and on the shift mode's ports did not:

====== ====== =============== ========== ========== ========
Mode   Corner Figure          Hand-off   Sign-off   Diff ps
====== ====== =============== ========== ========== ========
func   fast   hold WNS        -0.0230    0.0471     -70.1
func   fast   port hold WNS   -0.0230    0.0740     -97.1
shift  slow   port hold WNS   0.2013     0.3271     -125.8
shift  fast   hold WNS        -0.0231    0.0471     -70.1
shift  fast   port hold WNS   -0.0231    0.0862     -109.3
====== ====== =============== ========== ========== ========

On run 08's views every figure had matched. The cause was not traced;
the hold paths from the ports, whose minimum budgets the hand-off SDC
resolves from the early clock arrival, are the first suspects, and
rst_n's budget is new since run 08.

7. Not checked
==============

* ``runs/signoff.csv`` was not recorded again from run 12's views, so
  the record check fails on figures that improved.
* The gate-level bist and regs runs were not made after the lcas run
  timed out.
* The RTL of commit b8cc20a (power enables) and the global-route and
  ECO changes of run 13 postdate run 12, and no run has combined them.
* The port register step was measured at the tree stage only, and its
  set of port registers (378) is not sign-off's (874).
