=====================================================
Run 07: clock cells placed first, and the first ECO
=====================================================

Run 07 rebuilt the design from the floorplan of run 04 with the root
gates, their enable flops and the macro gates placed and held before
global placement (commit bea57fc), took it through routing, and closed
part of the timing left over with an ECO round on the routed database
(commit 1dde9c0). Every stage ran with 8 threads. The ECO round's views
are the signed-off views from commit 9355328 on.

1. Placement
============

In run 06 the enable flops were moved to the clock root at the tree
stage, and the logic that computes their next state stayed beside their
old places. The clock cells are now placed at the same spots before the
placer runs, so that it builds their cones round them, and the second
placement pass is timing driven. The placement stage took 5 minutes,
and the placer's own buffering added 5.55% of cell area::

    Root gates: 25 gates and 25 enable flops at 1732.1 1162.4 um
    [INFO GPL-1013] Total timing-driven delta area: 55880.26 (+5.55%)
    Before setup repair: setup slow WNS 0.627 ns TNS 0.000 ns, hold slow -0.699 ns, hold fast -0.291 ns

Setup was met before the placement stage's repair (run 04: -3.207 ns),
at 54.03% utilization.

2. Clock tree and global route
==============================

The tree stage logged, with placement parasitics::

    After the tree: setup slow WNS -0.349 ns TNS -2.213 ns, hold slow -1.462 ns, hold fast -0.677 ns
    Round 2, legalized: setup slow WNS 0.257 ns TNS 0.000 ns, hold slow 0.116 ns, hold fast 0.100 ns

It placed 167 clock gate drivers and 2,857 and 263 hold buffers in its two
rounds. The macro clocks lead their interface registers by 1.54 to 2.60
ns at the slow corner.

Global routing ended with no overflow. Its repair took setup from
-2.166 to -1.651 ns (run 06: -12.243 to -4.526 ns), with hold at -1.313
ns slow and -1.152 ns fast.

3. Detailed route and final stage
=================================

Detailed routing took 58 minutes with its antenna round and ended with
no violation (46,766, 12,387, 2,269 and 58 in its first iterations),
7,090,538 um of wire and 567,315 vias. The antenna round placed 1,112
diodes, and 43 nets stayed over the ratio. The final stage placed
833,378 fill cells beside 69,508 cells and read its own extraction::

    Final, extracted: setup slow WNS -3.438 ns TNS -603.907 ns, hold slow -0.689 ns, hold fast -0.487 ns

.. image:: 07_route.png

The picture (``make picture PICTURE_STAGE=5_2_route``) shows the routed
database before fill, with the cells in the bands between the rows of
banks, and the clock cells and their cones in the centre band.

4. ECO on the routed database
=============================

The ECO stage reads the final stage's SPEF for both corners, repairs
slew, capacitance and fanout, then setup on every violating endpoint and
hold, legalizes with the old cells locked, and reroutes only the nets it
touched. It logged::

    ECO: 1330 cells added, 154 resized or moved, 2923 nets to reroute
    After the ECO, extracted: setup slow WNS -1.340 ns TNS -46.575 ns, hold slow 0.104 ns, hold fast 0.032 ns

Of the added cells, 1,161 are hold buffers and 131 repair buffers. Setup
repair only resized cells (149), and stopped at -0.520 ns on the enable
of a clock gate. The reroute ended with no violation, and two antenna
rounds (148 and 15 diodes) left 2 nets over the ratio. The stage took 29
minutes.

Sign-off's timing groups on the final database and on the ECO round's
database (``signoff run signoff/vcat_ddc.toml --only
slack,clocks,electrical,antenna,parasitics``, the second with routing,
-j 4) read:

==================================== ============== ============== ==============
Figure (func)                        Run 06 final   Run 07 final   Run 07 ECO
==================================== ============== ============== ==============
Setup, slow corner                   -10.613 ns     -4.533 ns      -2.228 ns
Setup, typical corner                -2.318 ns      met            met
Hold, slow corner                    -0.744 ns      -0.675 ns      met
Hold, fast corner                    -0.820 ns      -0.442 ns      -0.002 ns
Recovery, slow corner                -3.623 ns      met            met
Port skew on clk, slow corner        0.777 ns       1.378 ns       1.375 ns
Clock slew, typical corner           797 ps         464 ps         453 ps
Pins over the slew limit, slow       1,135          476            325
Antenna nets                         54             43             2
==================================== ============== ============== ==============

Run 06's column was read with 113 clock driver nets unextracted, since
their nets and instances shared names (fixed in commit bea57fc).

5. Whole sign-off run
=====================

The whole run was made on the ECO round's views in a clean clone of
commit 9355328 (``signoff run signoff/vcat_ddc.toml -j 12 --record``,
41 minutes) and ended::

    SIGNOFF OPEN vcat_ddc (not signed off): 23 passed; open: mutants, antenna, slack, clocks, electrical

Every open check stands in ``signoff/pending`` with its figure, and
runs/signoff.csv holds the run's 23 figures. DRC ran the kit's main deck
and found nothing, with the note that the maximal rule set was left
out. LVS, routing, grid, IR drop (0.82% on VDD and 0.98% on VSS, static),
power (72.18 mW for the workload at typical), equivalence, crossings,
gate-level simulation and the RTL checks passed. Mutants stayed at 25 of
30 in the draw over all modules: the new backlog check catches a
hand-applied inversion of member 0's pending_differs, but not the drawn
mutant 22, and the difference was not traced.

An earlier whole run on run 07's final database, before the ECO (clean
clone of commit 1dde9c0, -j 6), passed the same 22 checks and failed
only on the drc row left in the pending list, since the main deck found
nothing there either.

The project's own scripts on the ECO round's netlist and SPEF
(``make netlist-checks power-checks unprovisioned-selects``) gave:

=============================== ======================== ========
Script                          Figure                   Verdict
=============================== ======================== ========
Scan shift                      8 chains, 1,298 cycles   pass
Four-state reset                84 control bits known    pass
Netlist BIST                    12 banks, 20,497 cycles  pass
Gated flip-flops                98.35%                   pass
Utilization at floorplan        52.97% (final 57.88%)    pass
Idle power / full load          10.90%                   pass
Quarter-load power / full load  48.15%                   miss
Unprovisioned chip selects      0 and 0                  pass
=============================== ======================== ========

Full load is 72.44 mW of standard cells, of which 53.34 mW is clock
power. The clocked-flops table reports its 30 differences from the
specification's table without a verdict.

6. What the figures leave open
==============================

The worst setup path after the ECO runs from u_align.group_reading[3]
(clocked at 4.98 ns) to the enable of a leaf clock gate (clocked at
4.26 ns). On its way a buf_1 that the ECO's electrical repair put in
(fanout29266) drives 727.5 fF with a slew of 4.58 ns, which is also the
worst capacitance miss. The repair sized the buffer by the estimate of
its new net, and the routed net came out longer.

The clock tree sets the rest. The builder balances the ungated root
against the gated branches (gate, driver chain and subtree) with a
string of 31 buf_16 delay buffers (delaybuf_867_clk to delaybuf_897_clk,
3.36 ns at the slow corner) ahead of the register trees. The same string
sets the port skew (u_regs.phase_block at 6.398 ns against a mean of
5.022 ns), toggles at any load, and is a large part of the clock power
that makes the quarter-load ratio miss. The next run should shorten the
gated branches instead, so that the root needs no padding, and the ECO
should size its new buffers against the routed load.
