==================================================
Run 15: make signoff from a clean checkout, 1.0
==================================================

Run 15 is ``make signoff`` in a clean clone of commit 2a6970d, with 8
flow threads and ``JOBS=12``, started at 03:51 on the wall clock of the
run. It is the first whole run with the per-member and per-group clock
enables of commit b8cc20a, the two-round repair at global route
(b12c79e), the two-pass ECO rounds (486a6e4), the port step that takes
only tree buffers' nets (98c2c9c), and the changes of 2a6970d: the split
of tree nets over the fanout limit, the clocks check's own port register
set in the port step, repair of nets that the extraction puts over a
limit in the ECO, and tripled time-outs for gate-level simulation. The
release views of version 1.0 are this run's.

Run 14 was the same command on commit 053ddd4. It was stopped in
detailed routing once its placement and tree had been read, since its
placement equals run 15's and its tree stage was the baseline below.

1. Stages
=========

The stages logged the figures below. Timing is the stage's own: the
placement estimate with the fitted wire values up to global route, and
the stage's extraction with sign-off's corner scaling after it.

================ ======== ===================================================
Stage            Ended    Figures
================ ======== ===================================================
Synthesis        03:51    48,926 logic cells, 9,112 scan flops
Placement        03:58    utilization 54.28%, setup +0.163 ns
Clock tree       04:03    999 delay buffers, 662 leaf buffers, 24 split
                          buffers, setup +0.131 ns, hold +0.106 / +0.100 ns
Global route     04:14    overflow 0, setup +0.102 ns, hold +0.121 / +0.100 ns
Detailed route   05:01    0 violations, 6.97 m of wire
Final            05:02    setup -0.089 ns, hold +0.063 / -0.002 ns
ECO, 2 rounds    05:53    477 cells added, setup +0.119 ns, hold +0.119 / +0.048 ns
Hand-off views   05:56    GDS, LEF, Liberty, netlists, SPEF and SDC
================ ======== ===================================================

Global route ended within 0.1 ns of met with no overflow, so detailed
routing started in the state that run 13 asked for. Run 12's final stage
read -3.041 ns, and run 15's -0.089 ns, so the ECO had little left to do.
Its extracted-electrical repair sized up 26 drivers in the first round
and 4 in the second.

.. image:: 15_route.png

The picture (``make picture PICTURE_STAGE=5_2_route``) shows the routed
database before fill.

2. Clock tree
=============

The tree split 24 first-level nets of large gated trees that the builder
had given 16 loads. The port step now counts the registers that the
clocks check counts, 880 at the tree stage (701 in u_regs), where its own
cone search of run 12 found 378. On the same placement, the largest
distance of a port register from the mean at the tree stage (own clock
report, placement estimate, derated) fell from 1.226 ns (run 14, old
step) to 0.945 ns at the slow corner, and from 0.437 to 0.390 ns at the
fast corner.

The signed database's clock report (``make clock-report-signed``) reads
a mean insertion delay of 5.22 ns at the slow corner and 2.06 ns at the
fast corner, over the 5.0 ns budget of section 11.1 of the specification.
Its port register deviation (1.186 ns slow, 0.577 ns fast) counts from
the mean of its own derated arrivals, which is not sign-off's figure.

.. image:: 15_clock_tree.png

3. Sign-off
===========

The whole sign-off run ended::

    SIGNOFF FAIL vcat_ddc (not signed off): 25 passed; failed: slack, electrical; open: clocks, record; not applicable: lock, frozen, rebuilt, levels, faults

Its misses are listed below. Gatesim passed all 16 runs within the
tripled time-out, and every other group passed.

=========== ==================================================================
Group       Result
=========== ==================================================================
slack       setup -0.016 ns at the slow corner on 1 endpoint (ahb_hwdata[4]
            to u_regs.cfg_ts_group[0]), recovery -0.107 ns on 5 endpoints
            (rst_n to u_regs.read_select[56]), TNS -0.332 ns; hold and
            removal met at every corner
electrical  capacitance 305.6 fF on u_regs.cfg_ts_group[23] Q and 303.6 fF
            on place24777/X at the slow corner (at most 300)
clocks      port skew on clk 1.524 ns slow, 1.000 ns typical, 0.714 ns
            fast (at most 0.5), 214 of 876 port registers over at the slow
            corner; clock slew 199.9 ps at typical on u_regs.reg_bist_start
            (at most 150)
record      run 08's figures in ``runs/signoff.csv``, as its pending row
            said
=========== ==================================================================

``signoff run --record`` on the same views wrote ``runs/signoff.csv``
(commit 36b47c6): setup -0.107 ns, hold +0.048 ns, power 66.39 mW, wire
7.03 m, cell area 1.324 mm2. The run's hand-off timing check failed on
hold, 29 to 500 ps off sign-off, since its SDC still turned the port
budgets into plain numbers. Commit 81adc71 keeps the reference register
instead, and on run 12's views that matched all 24 figures.

The project's own scripts all passed on the ECO netlist:

================================ ============================================
Check                            Result
================================ ============================================
Scan shift                       8 chains of 1,139 flops, 1,299 shift cycles
Four-state reset                 84 control bits known in every cycle
Netlist BIST                     12 banks in 20,497 cycles, mbist_fail 0;
                                 stuck bit 17 of bank 5 reported (0x020)
Power, full / idle / quarter     66.65 / 7.30 / 27.48 mW, ratios 10.95% and
                                 41.23% (at most 15% and 45%)
Gated flops                      98.22% (8,950 of 9,112)
Utilization at floorplan         53.04%
Chip selects, idle and quarter   0 and 0
================================ ============================================

4. Causes of the misses
=======================

Slack. The ECO stage read the SDC right after the database, before any
parasitics. The SDC picks the register nearest the mean clock arrival as
the reference of every port budget as it is read, so the stage timed the
ports from another register than sign-off did, and read +0.119 ns where
sign-off read -0.107 ns. The same ECO script with the SDC read over the
extraction (run 16, ECO only, on run 15's ECO database, 6 threads) starts
from::

    Round 1, before repair: setup slow WNS -0.107 ns TNS -0.332 ns, hold slow 0.119 ns, hold fast 0.048 ns

which equals sign-off's TNS, and its first round repaired the port paths
to +0.114 ns before rerouting. Earlier stages read the SDC the same way.
No whole run has been made with the change.

Electrical. The second ECO round's reroute left two nets 1 to 2% over
the capacitance limit, and nothing checks the extraction after the last
reroute.

Clocks. Four fine-grain clock gates (three in u_xbar_out, one in u_regs)
have enables that an input reaches, so the clocks check counts each gate
as a port register. Each arrives 0.7 to 1.0 ns before its own port
registers, and a 1.0 ns window cannot hold both ends unless the gate's
subtree is shallower. The port step of run 15 delayed one such gate by a
string of seven buffers, which took its 67 crossbar registers 0.6 ns past
the mean. Three attempts have been made on port skew, each on its own
cause: the tree settings and port step (run 12, 2.056 ns at sign-off),
candidate nets limited to tree buffers (run 13, tree stage 0.62 ns, no
sign-off run) and sign-off's register set (run 15, 1.524 ns). A fourth,
which limits a gate's string by its latest port register, left 9
registers outside the window at the tree stage instead of 75, with the
u_regs gate still 0.91 ns early (tree stage only, 3 threads, not
committed).

5. Sign-off of commit 36b47c6 on the same views
===============================================

The clean clone was then checked out at commit 36b47c6 (recorded
figures, pending rows, and the hand-off SDC script of 81adc71), and
``make signoff`` rebuilt only the hand-off SDC before running the
sign-off command, the own scripts and the hand-off check. It ended::

    SIGNOFF OPEN vcat_ddc (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults
    HANDOFF TIMING PASS

The hand-off check matched all 24 figures of sign-off (setup, hold, port
setup and port hold in both modes at three corners) to 0.1 ps, and every
own script passed again. ``signoff run signoff/vcat_ddc.toml --release``
was run on the same views beside it, from the same commit, and ended::

    SIGNOFF FAIL vcat_ddc (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The release bars allow no open item, so the three pending misses fail
there. Its record group passed all 25 figures against
``runs/signoff.csv``.

6. Not checked
==============

Run 16 stops at the ECO stage and has no sign-off run.
