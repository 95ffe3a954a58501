====================================================
Run 26: release 1.3, the functional ECO of review P3
====================================================

Run 26 is the release run of release 1.3. ``make handoff FLOW_THREADS=8
JOBS=8`` ran in a clean clone of commit ebf500c, cloned beside the lock,
with an empty build folder and an empty HOME, started at 16:14:41 on the
session's clock. It rebuilt release 1.2's database and views. The clone
was then checked out at commit 6de5ca5, whose commits after ebf500c
change no input of release 1.2's flow stages, its base hand-off views
were removed, and ``make signoff FLOW_THREADS=8 JOBS=8`` ran at 19:13:37.
It found release 1.2's database up to date and ran the patched RTL, its
synthesis, the functional ECO, release 1.3's hand-off views, both
sign-off configurations, the own scripts and the hand-off checks. Once
the ECO's views were built, ``signoff run signoff/vcat_ddc_eco.toml
--release -j 6`` was started beside it in the same clone, on the same
views, with a folder of its own. The runs of run 25 (section 1 of its
record) shared the machine with the base flow until 17:50.

1. Stages
=========

Every database of the base flow equals run 23's byte for byte: the
tree, global-route, routed and final databases, release 1.2's ECO
database, and its DEF and netlist. The ECO's SPEF and GDS differ from
run 23's only in the date in their headers. The functional ECO's
database, DEF and netlist equal run 25's byte for byte. The times below
are the end times of each stage's results.

=================== ======== ======== =============================================================
Stage               Ended    Minutes  Figures
=================== ======== ======== =============================================================
Synthesis           16:15:58 1.3      48,926 logic cells, 9,112 scan flops
Scan to PDN         16:16:12 0.2
Placement           16:22:42 6.5
Clock tree          16:30:33 7.9
Global route        16:45:50 15.3     overflow 0
Detailed route      17:50:16 64.4     0 violations
Final               17:50:34 0.3      its extraction and corner copies until 17:52:43
ECO of release 1.2  19:05:15 74.7     setup +0.061 ns, hold +0.114 / +0.076 ns (its extraction)
GDS and views       19:12:43 7.5      release 1.2's hand-off views, later removed
Patched RTL and     19:15:10 1.5      9,112 registers in both netlists, the six group_complete
synthesis                             registers changed and no other
Functional ECO      19:33:58 18.8     19 cells added (one diode), 43 nets rerouted; recovery
                                      +0.054 ns, hold +0.114 / +0.076 ns (its extraction)
GDS                 19:36:20 2.4
Hand-off views      19:45:07 8.8      release 1.3's views, shift Liberty included
=================== ======== ======== =============================================================

The base flow took 2 h 58 min to release 1.2's views, 20 minutes more
than run 23's, since run 25 shared the machine; the routing and ECO
stages took longer, and wrote the same databases. ``make signoff``
reached release 1.3's views 31.5 minutes after its start.

The functional ECO printed the gates that it found and the counts below,
as in run 25:

::

   Rerouted 43 nets in 7.5 minutes
   [INFO ANT-0002] Found 1 net violations.
   Antenna diode ANTENNA_1056 on eco_group_enable_term_4
   Functional ECO: 19 cells added, 0 removed, 0 resized, 0 moved, 43 nets rerouted
   After the functional ECO, extracted: setup slow WNS 0.054 ns TNS 0.000 ns, hold slow 0.114 ns,
     hold fast 0.076 ns (TNS 0.000 ns)

.. image:: 26_eco_die.png

.. image:: 26_eco_cells.png

``make eco-picture`` in the clone rings the cells that the ECO added:
the 18 logic cells in the band between the second and third rows of
banks, beside the LCAS sink's group registers, and the antenna diode on
group 4's enable wire at the south edge. The second picture frames the
logic cells. The added cells and their places are in section 2 of run
25's record and in ``9_eco_func_cells.txt`` of the stage's reports.

The scan order view and the abstract equal run 23's byte for byte. The
func Liberty views differ from run 23's by up to 1 ps in a few arcs and
by 1 um2 in area.

2. Sign-off
===========

Release 1.2's configuration was signed from 19:13, beside the ECO
stage, and the ECO's configuration and the ``--release`` run from 19:45.
With these three runs, the own scripts and a CI trial on the machine
(load about 40 on 15 cores and the memory full), all of them were ended
at about 21:27, before their verdicts, when the session that had
started them was restarted. No verdict of run 26's sign-off exists.
Until then the groups below had passed, and the figures of a finished
whole sign-off run of the same database are run 25's (section 3 of its
record).

=========================== ======================== =========================
Run                         Passed before the end    Still running
=========================== ======================== =========================
vcat_ddc.toml (release 1.2) lock, design, size,      timing, gatesim, power,
                            structure, bench,        rtl, drc, mutants and
                            crossings, equiv,        the rest (frozen and
                            coverage, antenna, grid, rebuilt not applicable)
                            placement, lvs, macros
vcat_ddc_eco.toml           lock, design, size,      the rest
                            structure, bench,
                            crossings, coverage,
                            frozen
vcat_ddc_eco.toml --release lock, design, size,      the rest
                            structure, crossings,
                            antenna, placement,
                            bench, coverage, frozen
=========================== ======================== =========================

3. Own scripts and hand-off checks
==================================

On the ECO's netlist the scan chains script traced all 9,112 scan flops
in 8 chains of 1,139, the scan shift simulation passed (1,299 shift
cycles), the four-state reset check found all 84 control bits known in
every cycle of 1,000 after a 52 ns reset, and the netlist BIST ran all
12 banks at once in 20,497 cycles, passed, and reported bit 17 of bank 5
stuck at 0 with BIST_FAIL_BANK 0x020. Gated flops were 8,950 of 9,112
(98.22%) and utilization 53.04% at the floorplan and 56.67% on the final
database. The power ratios, power breakdown and chip-select scripts were
ended before their results.

``make handoff-parasitics``, run in the clone after the end, found 229
drivers without parasitics on release 1.3's views, none with a load
(nine inputs that reach no cell, 192 logic cells and 28 clock buffers
without a load), the same as on run 23's views. The hand-off timing
check needs the ECO configuration's timing reports and was not run.

4. Targets
==========

Release 1.3 is not signed off. Of item 2's targets, run 25's whole
sign-off run met every figure of release 1.2 (setup +0.1253 ns, recovery
of rst_n +0.0545 ns against +0.0547 ns, hold +0.0760 ns, power
50.48 mW, IR drop 0.61%, port skew 0.414 ns) and the frozen check, and
its goals pass with the counts of section 13.4. Left to run on release
1.3's views: the sign-off of both configurations and ``--release``, the
power and chip-select scripts and the hand-off timing check, which
``make signoff`` in the clone runs again from the views that it has.
