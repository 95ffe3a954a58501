=====================================================
Run 06: clock gate drivers and the whole sign-off run
=====================================================

Run 06 rebuilt the clock tree stage on the placement of run 04 with the
fixes that run 05 called for, and took it through routing. The whole
sign-off run of this round was made on the routed database of run 05,
since it takes over two hours and had to start before run 06 was routed.
Stages from the tree on ran with 8 threads.

1. Clock tree stage
===================

Three faults of run 05's tree were found in its databases:

* The root gates and their enable flops were placed in a block at the
  clock root (1732, 1162 um), but the legalizer then moved them up to
  370 um away, since the centre band had no free rows. They are now
  snapped to the rows and locked while the cells that they displace are
  legalized (largest move 17 um).
* Each clock gate drove the first level of its tree straight, with a
  wire across the die on the gate's own output. On run 05's routed
  database the slew at the outputs of the gates reached 2.07 ns
  (u_mbist.u_bist_gate) and 1.39 ns (bank gate 3). After the tree, every
  gate with a load more than 100 um away now gets a buf_16 beside it and
  a chain of buf_16 to the centre of its loads, one every 200 um
  (122 buffers). Put in before the tree, such buffers each got a tree of
  their own (1,061 buffers, then about three clock buffers on each), so
  the chains follow the tree.
* In shift, clk and clk_bus have the same period and OpenSTA related
  them, so shift hold repair filled the bus FIFO's read path with 4 ns of
  delay cells and func setup fell to -2.22 ns. The shift constraints now
  cut hold between the two clocks' registers, except from the lockup
  latch of chain 0.

The stage then repairs setup and hold twice with legalization between,
at margins of 0.3 and 0.1 ns, since legalizing the first round's buffers
cost 0.28 ns. With placement parasitics it logged::

    After the tree: setup slow WNS -1.740 ns TNS -399.479 ns, hold slow -1.426 ns, hold fast -0.968 ns
    Round 1, legalized: setup slow WNS -0.256 ns TNS -4.050 ns, hold slow 0.002 ns, hold fast -0.003 ns
    Round 2, legalized: setup slow WNS -0.298 ns TNS -0.308 ns, hold slow 0.115 ns, hold fast 0.100 ns
    Clock tree: setup slow WNS -0.227 ns TNS -0.227 ns, hold slow 0.115 ns, hold fast 0.100 ns

The first round added 2,085 hold buffers (351 in run 05). The gate
drivers make the gated branches up to 1.4 ns faster than the tree
builder had balanced them, and the hold repair pays for it. The macro
clocks lead their interface registers by 1.44 to 2.63 ns at the slow
corner. With placement parasitics the worst slew at a gate output fell
from 0.85 ns to 0.30 ns (the shared gate, whose two loads lie within
100 um), and to 0.16 ns at the gates with a chain.

The tree also shows a structural cost of the root gates: the enable
flops sit on the ungated root, whose branch the tree builder delayed by
about 3 ns to match the gated branches, while the gates themselves are
clocked near the root. The report gives::

    5.50 source latency u_clock_ctrl.shared_enable$_DFF_PN0_/CLK ^
   -1.67 target latency u_clock_ctrl.u_shared_gate.u_icg/CLK ^
    4.05 setup skew

2. Global route
===============

With 8 threads, 39 gcells overflowed after the congestion iterations
(2 in run 05), in the bands beside banks 6 and 7. The electrical repair
cleared them::

    Global route: setup slow WNS -12.243 ns TNS -1157.578 ns, hold slow -1.478 ns, hold fast -1.455 ns
    [INFO RSZ-0038] Inserted 287 buffers in 270 nets.
    After electrical repair: setup slow WNS -4.526 ns TNS -366.125 ns, hold slow -1.478 ns, hold fast -1.455 ns
    Overflow after repair: 0 places

Setup after repair is 1.9 ns worse than run 05's at the same point, and
hold as bad, so the clock changes did not carry over to global-route
parasitics. The hold miss that appears between the tree (+0.10 ns) and
global route (-1.46 ns) is the largest open question of this run.

Antenna repair at global route found 464 nets and placed 571 diodes, and
the global router's rerouting after them had not ended 45 minutes later,
with five rounds and again with one. The stage now leaves antennas to a
round after detailed routing, on a database saved before it.

3. Detailed route and timing on the routed database
===================================================

Detailed routing on 8 threads ended with no violation after 37 minutes
(48,929, 15,357 and 14,314 violations in the first three iterations),
with 7,717,758 um of wire and 606,272 vias. The round of antenna repair
after it placed 1,051 diodes and routed again with no violation, and the
router's check still found 54 nets (56 pins) over the ratio.

The routed database before the antenna round was extracted with the
platform's rules in a scratch session (not a flow stage) and gave::

    routed: setup slow WNS -8.934 ns TNS -1728.559 ns, hold slow -0.936 ns, hold fast -1.111 ns

That is worse in setup than run 05 (-5.196 ns with the same extraction)
and about as bad in hold. The worst path shows why::

    u_clock_ctrl.ts_active[0]$_DFF_PN0_/Q ...
     1    0.840   11.430    7.992   19.278 v _154596_/Y (sg13g2_nand3_1)
     1    0.180    0.521    3.655   22.933 v wire14614/X (sg13g2_buf_8)
                                    23.013 v u_clock_ctrl.timeslot_enable[0]$_DFF_PN0_/D

The enable flops are moved to the clock root only at the tree stage, and
the logic that computes their next state stays where the placer put it,
beside the flops' old places. Its last gate then drives 0.84 pF across
the die: the repair at global route put a buffer on the net
(wire14614), but the gate still drives the long wire to reach it.
Recovery (-2.55 ns, into bank 7) and
the hold misses, which end mostly on scan inputs near the root
(u_clock_ctrl.ts_lcas, -1.11 ns at the fast corner), come from the same
long nets and from the clock arrival differences of section 1.

The root gates and their enable flops must therefore be placed at the
clock root before global placement, so that the placer builds their
cones round them, and the gated branches balanced with their drivers in
place. That is the plan for the next run.

.. image:: 06_route.png

The picture (``make picture PICTURE_STAGE=5_2_route``) shows the routed
database of run 06 after its antenna round, with the standard cells in
the bands between the rows of banks and the wiring over them.

4. Final stage
==============

Fill took 830,968 cells beside 69,568 cells. The final stage now reads
the parasitics that it extracts for both corners, and its summary agrees
with the scratch extraction of section 3::

    Final, extracted: setup slow WNS -8.758 ns TNS -1775.566 ns, hold slow -0.624 ns, hold fast -0.936 ns

Sign-off's timing groups on run 06's final database (``signoff run
signoff/vcat_ddc.toml --only slack,clocks,electrical,antenna``, -j 4,
configuration of commit afe4e05) read, against run 05:

==================================== ================ ================
Figure (func)                        Run 05           Run 06
==================================== ================ ================
Setup, slow corner                   -6.373 ns        -10.613 ns
Setup, typical corner                met              -2.318 ns (1)
Hold, slow corner                    -1.367 ns        -0.744 ns
Hold, fast corner                    -0.508 ns        -0.820 ns
Recovery, slow corner                -4.298 ns        -3.623 ns
Port skew on clk                     0.747 ns         0.777 ns
Clock slew, typical corner           1110 ps          797 ps
Pins over the slew limit, slow       1,790            1,135
Worst slew, slow corner              11.35 ns (SCE)   12.94 ns (2)
Pins over the capacitance limit      477              385
Tree buffers over fanout 8           2                2
Nets over the antenna ratio          78               54
==================================== ================ ================

(1) One endpoint: u_clock_ctrl.timeslot_enable[0], the path of
section 3.

(2) wire14614/A, the same net. The test enables are no longer among the
worst pins.

Buffering the test enables after the tree and the clock gate drivers
took the scan enable nets off the slew list and cut the clock slew, but
the enable flops' long nets outweigh that in setup and recovery.

5. Whole sign-off run on the routed database of run 05
======================================================

``signoff run signoff/vcat_ddc.toml -j 6 --record`` ran from a clean
clone of commit 17bbf19, with run 05's final database, GDS and netlist
and the synthesised netlist of the same RTL placed under build/flow as
the configuration names them. A first start was stopped after a quarter
of an hour, since the pending rows of structure, crossings and
equivalence no longer had a miss under them. The second start read::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  bench        12 of 12 items passed
    PASS  placement    3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  antenna      0 of 1 items passed (78 nets, worst ratio 471 on Metal4)
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   1 of 19 items passed
    OPEN  slack        27 of 36 items passed
    PASS  corners      12 of 12 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          10 of 10 items passed
    OPEN  clocks       13 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed (0.64% on VDD, 0.87% on VSS)
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      16 of 16 items passed
    OPEN  mutants      1 of 2 items passed (25 of 30, 83%)

The open items are those of section 3 of the run 05 record, with the same
figures, and each has its row in ``signoff/pending``. Equivalence and
the RTL check pass once the configuration lists the scan ports as
inserted at layout and compares with scan_en low. Before that, every scan
flop's next state differed, and 768 BIST data inputs of the banks with
them. The IR drop is static, with the six feed points of each rail.

DRC did not finish: the latch-up deck ran flat on one thread for its
whole allowance, and the check ended with an error::

    ERROR drc          2 of 3 items passed, 12496 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
    SIGNOFF FAIL vcat_ddc (not signed off): 22 passed; failed: drc; open: mutants, antenna, slack, clocks, electrical

The run wrote runs/signoff.csv (22 figures). DRC of the GDS is therefore
unchecked, and a time-out counts as a failure.

6. Own scripts on the routed netlist of run 05
==============================================

``make netlist-checks`` and ``make power-checks`` ran on run 05's final
netlist, database and SPEF (the final stage's extraction), each in a
build folder of its own. Their summaries:

=============================== ============================== =======
Script                          Result                         Verdict
=============================== ============================== =======
Scan shift, every chain         8 chains of 1,137 or 1,138     pass
                                flops, 1,298 shift cycles
Four-state reset                84 control bits known in each  pass
                                of 1,000 cycles
Memory BIST, all banks at once  March C- in 20,497 cycles,     pass
                                stuck bit 17 of bank 5 caught
Flip-flops behind clock gates   8,950 of 9,100 (98.35%)        pass
Utilization at floorplan        52.97% (target 53%)            pass
Idle power / full load          8.30 / 63.52 mW = 13.06%       pass
Quarter-load power / full load  35.09 / 63.52 mW = 55.25%      miss
Clocked flip-flops by unit      30 cells of the table differ   listed
=============================== ============================== =======

The quarter-load miss stands in ``signoff/pending``. Clock power is
25.9 of 35.1 mW at quarter load and 43.2 of 63.5 mW at full load: the
root tree, the gate drivers and the trees up to the gates toggle at any
load. The by-unit table differs from the specification's plan, which
counted 7,941 flip-flops against 9,100 in the netlist. The script
reports the differences, since the table gives no tolerance.

7. Not done in this run
=======================

* No ECO round. Run 06's timing is too far off for one, and the round of
  run 05 did not route.
* ``make signoff`` was not run end to end from a clean checkout. Its
  parts ran one by one as described above, and CI passed on a clean
  clone of commit 062c73d in 20 minutes.
* The own scripts did not run on run 06's netlist.

