==========================================
Run 29: trial layout of release 1.4's RTL
==========================================

Run 29 lays out the RTL with the five mends of section 7 of the design
review, release 1.3's change to group_complete, and the shift
constraints that count scan_in[0] from clk_bus. The RTL changes 25
flip-flops and about 400 cells in six units, which an ECO on release
1.3's routed database would have had to place and route among cells
that it may not move, so the layout is a new run from the RTL.

Commit 2ec00f8 was cloned into a new folder with an empty build folder,
and ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` started at 16:38:52 on
the machine's clock, with the flow at its pinned 12 threads. A mutant
run of the sign-off command on the same RTL shared the machine with the
placement, tree and detailed routing.

1. Stages
=========

The times below are the end times of each stage's results.

=================== ======== ======== =============================================================
Stage               Ended    Minutes  Figures
=================== ======== ======== =============================================================
Synthesis           16:40:56 2.1      9,137 flip-flops (9,112 and 25), 478 clock gates
Scan to PDN         16:41:19 0.4
Placement           16:53:01 11.7     setup +0.281 ns, hold -0.291 ns before the tree
Clock tree          17:04:51 11.8     setup +0.305 ns, hold +0.113 / +0.100 ns; shift hold: 7
                                      buffers on 6 endpoints
Global route        17:26:16 21.4     overflow 0; setup +0.118 ns, hold +0.183 / +0.100 ns
Detailed route      18:43:16 77.0     0 violations after the antenna round
Final               18:43:45 0.5      setup -0.684 ns, hold -0.493 / -0.325 ns (its extraction)
ECO                 20:10:41 84.5     365 and 10 cells added in two rounds, 119 diodes in three
                                      antenna rounds; setup +0.125 ns, hold +0.118 / +0.074 ns
                                      (its extraction), 0 routing violations, 0 antenna nets
GDS                 20:13:09 2.5
=================== ======== ======== =============================================================

Setup and hold are the flow's own, at the slow corner for setup and at
the slow and fast corners for hold. The flow took 3 h 32 min to the ECO
database at 12 threads, with a mutant run beside it until 17:32 and a
sign-off bench run from 18:17. The final stage's extraction reads 0.80 ns
of setup and 0.43 ns of hold below global routing, where run 23 read
setup -0.231 ns and hold -0.006 ns at the same stage. The ECO stage
closed both, as its log shows:

::

   Round 1, before repair: setup slow WNS 0.087 ns TNS 0.000 ns, hold slow 0.053 ns, hold fast -0.007 ns
   ECO round 1: 365 cells added, 24 resized or moved, 766 nets to reroute
   Round 2, before repair: setup slow WNS 0.174 ns TNS 0.000 ns, hold slow 0.124 ns, hold fast 0.075 ns
   ECO round 2: 10 cells added, 2 resized or moved, 29 nets to reroute
   After the ECO, extracted: setup slow WNS 0.125 ns TNS 0.000 ns, hold slow 0.118 ns, hold fast 0.074 ns

Round 1 reads the SDC again over its own extraction, while the final
stage reads it before its extraction, so that its port budgets may count
from another register (a known weakness in the README). The gap between
the two was not traced path by path.

The picture (``29_route.png``, ``make picture PICTURE_STAGE=5_2_route``
on this run's database) shows the routed cells before fill, with the
banks and bands as in release 1.2.

2. Outline
==========

The floorplan stage sized the core from the cell area at 53% and 1.5:1,
as it had since the freeze. The 25 flip-flops and about 400 cells that
the mends add gave a core of 3419.04 x 2279.34 um where the freeze's is
3413.28 x 2275.56 um:

::

   Core 3419.04 x 2279.34 um, cells 1054059 um2, macros 3167354 um2, utilization 54.17%

The die is then 3469.92 x 2332.26 um (8,092,759 um2), outside the goal
die_area_um2 of 8,066,000 to 8,066,500 um2, and the block's footprint,
its pin positions and the supply taps that the power sources of the
sign-off configuration name all move. The run therefore cannot be
signed. Commit 7267d7a gives the floorplan stage the freeze's outline
(CORE_WIDTH and CORE_HEIGHT in flow/config.mk). ``make flow-ci`` at that
commit placed the same RTL in it at 53.09% utilization at the floorplan,
with every item of the floorplan check passed and chains of 1,142 and
1,143 flops. The next run from the RTL is the candidate
of release 1.4.

3. Sign-off
===========

``signoff run signoff/vcat_ddc.toml -j 13`` was started at 20:13:26 on
the ECO views from a clone of commit 9ac5b73, whose RTL is that of
2ec00f8 and whose testbench adds the checks of the later commits, in
place of the run that ``make signoff`` would have started after the
hand-off views. It had given these verdicts by 20:57, when the work was stopped with
the other groups (gatesim, rtl, mutants, drc, lvs and the timing,
power and IR groups among them) not yet reported:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  bench        15 of 15 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  crossings    9 of 9 items passed, 225 s
   PASS  antenna      1 of 1 items passed, 540 s
   PASS  placement    3 of 3 items passed, 1145 s
   PASS  grid         7 of 7 items passed, 1685 s

It has no verdict, and the goals group would fail on the die area.

4. Not checked
==============

The run's databases were not compared with any other, since no earlier
run has this RTL. The own scripts and the hand-off checks of ``make
signoff`` ran beside it on the ECO views. Scan shift passed through 8
chains (1,142 flops in seven, 1,143 in one) in 1,303 shift cycles, the
four-state reset check found all 84 control bits known, and the netlist
BIST ran in 20,497 cycles and reported the stuck bit of bank 5
(BIST_FAIL_BANK 0x020). Gated flops were 8,975 of 9,137 (98.23%),
utilization 52.91% at the floorplan and 56.50% on the final database,
and standard-cell power 49.474 mW at full load, 4.218 mW idle (8.53%)
and 19.900 mW at quarter load (40.22%). The chip selects of
unprovisioned banks were 0 at idle and quarter load. ``make
handoff-parasitics`` found 207 drivers without parasitics at each corner
(9 inputs, 192 logic cells and 6 clock buffers), none with a load. ``make
handoff-check`` failed, since the sign-off run of ``make signoff`` was
stopped in favour of the one above and left no timing reports. These
figures belong to the grown outline and are not release figures.
