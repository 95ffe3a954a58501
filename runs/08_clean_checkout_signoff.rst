=========================================================
Run 08: make signoff from a clean checkout
=========================================================

Run 08 is the first run of ``make signoff`` in a clean clone (commit
b21309e). It built every result from the RTL to the GDS and the
hand-off views, ran the whole sign-off run on the ECO stage's views, and
ran the project's own scripts beside it, with 8 flow threads and
``JOBS=12``. Synthesis to the hand-off views took 2 hours 24 minutes
(16:39 to 19:03 on the wall clock of the run), with the detailed route
at 57 minutes and the ECO stage at 55 minutes. Three changes since run 07
go into it: leaf buffers on the clock tree (commit bdedae4), the clock
tree's repair in a session of its own (same commit), and an ECO stage of
two rounds whose new nets are estimated under the extraction (commit
d6237cc).

1. Placement
============

Synthesis, scan, floorplan and placement had the same inputs as run 07,
and the placement stage logged the same figures, so the stages repeat
at 8 threads from a clean checkout::

    Root gates: 25 gates and 25 enable flops at 1732.1 1162.4 um
    [INFO GPL-1013] Total timing-driven delta area: 55880.26 (+5.55%)
    Before setup repair: setup slow WNS 0.627 ns TNS 0.000 ns, hold slow -0.699 ns, hold fast -0.291 ns

2. Clock tree
=============

In run 07 the tree builder's last level hung registers up to a
millimetre from their buffer where the sinks are sparse (the flops of
u_clock_ctrl.ts_group and of the banks' BIST control), and sign-off read
453 ps of clock slew at typical on 289 pins. The tree stage now groups
the loads of every leaf net that reach beyond 200 um of their driver
and gives each far group a buf_4 at its centre. The timer of the tree
session kept the old slews of the loads moved through the database (a
fresh load of the same database read 0.5 ns less setup slack), so the
tree is saved and repaired in a new session. The stages logged::

    Clock gate drivers: 167 buffers
    Leaf clock nets: 475 buffers
    After the tree: setup slow WNS -0.517 ns TNS -2.853 ns, hold slow -1.102 ns, hold fast -0.605 ns
    Round 2, legalized: setup slow WNS 0.278 ns TNS 0.000 ns, hold slow 0.114 ns, hold fast 0.100 ns

With placement parasitics the worst clock pin slew at the slow corner
went from 670 ps (285 pins over 160 ps) to 140 ps (none over), read on
the same stage run with 6 threads, which logged the same figures. The
builder still inserted 898 delay buffers on clk to balance its branches.
The macro clocks lead their interface registers by 1.43 to 2.41 ns at
the slow corner.

3. Routing and final stage
==========================

Global routing ended with no overflow, at -2.513 ns before and -1.867 ns
after its electrical repair (run 07: -2.166 and -1.651 ns). The
detailed route ended with no violation (45,266, 11,726, 11,011, 269 and
13 in its first iterations), 7,110,435 um of wire and 569,815 vias. Its
antenna round placed 1,109 diodes, and 35 nets stayed over the ratio.
The final stage placed 831,441 fill cells beside 69,993 cells and read
its own extraction::

    Final, extracted: setup slow WNS -4.553 ns TNS -806.133 ns, hold slow -1.202 ns, hold fast -0.930 ns

.. image:: 08_route.png

The picture (``make picture PICTURE_STAGE=5_2_route``) shows the routed
database before fill.

4. ECO on the routed database
=============================

Each ECO round makes the placement estimate, reads the extraction over
it, repairs slew and capacitance with a 15% margin, then setup and
hold, legalizes the new cells with the old ones locked, and reroutes the
touched nets with two antenna rounds. The first round reads the final
stage's SPEF, and the second round the extraction of the first round's
routing. The stage logged, with its own estimate before each reroute:

============================== ================= =================
Point                          Setup, slow       Hold, fast
============================== ================= =================
Round 1, before repair         -4.553 ns         -0.930 ns
Round 1, after repair          +0.024 ns         +0.100 ns
Round 2, extracted             -9.448 ns         -0.100 ns
Round 2, after repair          +0.106 ns         +0.096 ns
After the ECO, extracted       -1.376 ns         -0.092 ns
============================== ================= =================

The rounds added 2,439 and 123 cells and rerouted 4,909 and 435 nets,
and the last antenna round left no net over the ratio. The second
round started from -9.448 ns, so the first round's reroute came out
much longer than its estimate. The legalization moved new cells by up to
266 um from the places that repair had sized them for, which is the
likely cause, though the nets were not traced one by one. On run 07's final
database the same two rounds (run with the ECO stage alone) ended at
-0.599 ns.

5. Whole sign-off run
=====================

The sign-off command in ``make signoff`` (``-j 12``, 42 minutes) ended::

    SIGNOFF FAIL vcat_ddc (not signed off): 23 passed; failed: antenna, record; open: mutants, slack, clocks, electrical

Both failures are of the pending list and the record of commit b21309e,
not of the design. The antenna check found no net over the ratio and
failed on the pending row left from run 07, and the record check failed
because cell area (1.356 against 1.328 mm2), excepted endpoints (2,373
against 2,331) and power (74.13 against 72.18 mW) moved past their
tolerance from run 07's recorded figures. DRC (the kit's main deck), LVS,
routing, grid, IR drop, power, equivalence, crossings, gate-level
simulation and the RTL checks passed. Against run 07's whole run:

==================================== ============== ==============
Figure (func)                        Run 07 ECO     Run 08 ECO
==================================== ============== ==============
Setup, slow corner                   -2.228 ns      -2.168 ns
Endpoints missing setup, slow        596            393
Hold, fast corner                    -0.002 ns      -0.071 ns
Port skew on clk, slow corner        1.375 ns       1.366 ns
Clock slew, typical corner           453 ps         177.5 ps
Clock pins over 150 ps, typical      289            2
Pins over the slew limit, slow       325            34
Capacitance pins over, slow          220            92
Antenna nets                         2              0
Mutants, draw over all modules       25 of 30       25 of 30
==================================== ============== ==============

The mutants figure is that of commit b21309e's bench. The bench of
commit 6cce2bd adds a remove of timeslot 0 and catches mutant 22, 26 of
30 in sign-off's mutation check (``--only mutants``).

The project's own scripts ran beside the command on the ECO netlist and
its SPEF:

=============================== ========================= ========
Script                          Figure                    Verdict
=============================== ========================= ========
Scan shift                      8 chains, 1,298 cycles    pass
Four-state reset                84 control bits known     pass
Netlist BIST                    12 banks, 20,497 cycles   pass
Gated flip-flops                98.35%                    pass
Utilization at floorplan        52.97% (final 58.24%)     pass
Idle power / full load          10.93%                    pass
Quarter-load power / full load  47.94%                    miss
Unprovisioned chip selects      0 and 0                   pass
=============================== ========================= ========

Full load is 74.36 mW of standard cells, of which 55.08 mW is clock
power. The failing power ratio stopped make before the chip-select
script, which was run on its own afterwards in the same clone (``make
unprovisioned-selects``), and commit 6fa0bcd lets the scripts go on
after a miss.

A second whole run of the same views was made in a clean clone of
commit 6fa0bcd, with its bench, its pending list and the ECO stage's
views of run 08 linked in (``signoff run signoff/vcat_ddc.toml -j 12
--record``, 42 minutes). It read the same figures for every flow check,
caught 26 of 30 mutants over all modules and 18 of 20 in control logic,
and ended::

    SIGNOFF OPEN vcat_ddc (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

It wrote the 23 figures of ``runs/signoff.csv``. ``make signoff`` itself
does not pass ``--record``, so its record check compares against that
file.

6. What the figures leave open
==============================

The worst setup path runs from u_clock_ctrl.ts_active[8], clocked at
6.11 ns, to u_align.visit_eligible, clocked at 4.61 ns, so the path loses
1.5 ns to skew. On its way the ECO's fanout29236 (buf_2) drives 565.7 fF
after routing. The ECO still sizes by an estimate that the legalization
and the reroute undo: a third round, or a second repair and legalization
inside each round before the reroute, should close most of the
remaining setup and the electrical misses.

The port skew did not move. The ports' 390 registers sit on the ungated
root, which the builder pads with a string of buf_16 delay buffers
(delaybuf_867_clk to delaybuf_897_clk, 3.35 ns at the slow corner), and on
gated branches of several depths. The same tree is most of the clock
power (55.08 of 74.36 mW at full load), which keeps the quarter-load
ratio over its limit.
