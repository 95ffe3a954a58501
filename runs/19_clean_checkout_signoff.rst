====================================================================
Run 19: make signoff from a clean checkout, port skew and ECO check
====================================================================

Run 19 is ``make signoff`` in a clean clone of commit 1381ab5, with 8
flow threads and ``JOBS=8``, started at 10:40 on the wall clock of the
run. Against run 15 it carries the ECO that reads the SDC over the
extraction and times recovery at every stage (be4e782), the port step
that measures against the clock's mean over every register and counts
no clock gate as a port register (5cc66f4, 345f8fa, 1381ab5), and the ECO's electrical check of its last routing
(2e8da15).

Runs 17 and 18 were the same command on commits 2e8da15 and 345f8fa.
Both were stopped in detailed routing once the port step of the next
commit had been tried on the same tree, since their placement and tree
equal run 19's (the tree databases of runs 17 and 19 are identical byte
for byte with run 15's) and only the port step differed.

1. Stages
=========

The stages logged the figures below. Timing is the stage's own: the
placement estimate with the fitted wire values up to global route, and
the stage's extraction with sign-off's corner scaling after it.

================ ======== ===================================================
Stage            Ended    Figures
================ ======== ===================================================
Synthesis        10:41    48,926 logic cells, 9,112 scan flops
Placement        10:48    utilization 54.28%, setup +0.163 ns
Clock tree       10:53    999 delay buffers, 662 leaf buffers, port step:
                          11 string buffers and 29 taps; setup +0.315 ns,
                          hold +0.105 / +0.100 ns
Global route     11:04    overflow 0, setup +0.102 ns, hold +0.135 / +0.100 ns
Detailed route   11:57    0 violations, 6.98 m of wire
Final            11:59    setup -0.342 ns, hold +0.021 / +0.006 ns
ECO, 2 rounds    13:30    400 cells added, then two electrical checks;
                          setup +0.112 ns, hold +0.126 / +0.038 ns
Hand-off views   13:37    GDS, LEF, Liberty, netlists, SPEF and SDC
================ ======== ===================================================

The tree stage's first database equals run 15's byte for byte, so the
port step is the first stage whose result differs.

.. image:: 19_route.png

The picture, drawn by the scripts that ``make picture
PICTURE_STAGE=5_2_route`` runs, from this run's database, shows the
routed database before fill.

2. Port skew: what the clocks check measures
============================================

Run 15's sign-off put its clk port registers at a mean arrival of
5.40 ns at the slow corner, while the mean that the clocks check
measured from was 5.005 ns. Read from sign-off's own timing output (the
``sink`` and ``reference`` rows of the slow func corner), that mean is
taken over every register clock pin of clk, 8,828 of them, and the
reference register of the port budgets is the register nearest it. The
port step and the clock report of run 15 had measured the port
registers against their own mean, so the step pulled them towards a
point 0.40 ns too late, and 214 of 876 stayed beyond the 0.5 ns window.

Sign-off also counted 876 port registers where the flow had counted 880:
the four fine-grain clock gates whose enables an input reaches are not
registers to the clocks check, and the clock gates are not in its mean
either (the flow's mean had taken 9,287 pins, gates included). The
earlier diagnosis of run 15, that these gates arrive 0.7 to 1.0 ns
before their own registers and so cannot share the window with them,
therefore described a limit that the check does not set.

Each change was tried on run 15's tree database before this run. The
first two trials, with the clock's mean, moved a gate to bring its
latest register to the mean and then to centre its group, but moved
gates together with the gates below them. Both overshot: after the
first pass 780 and 768 of 880 port registers lay more than 0.3 ns from
the mean, and the second pass put 522 and 551 of them behind delay
strings. The later trials are given below,
as the flow's clock report after both passes of the step (placement
estimate, derated arrivals), with the port registers of clk measured
against the mean of every register of clk, as the check measures them:

================================== ========= ======== =========
Port step                          Slow (ns) Over 0.5 Fast (ns)
================================== ========= ======== =========
Leaf gates centred (5cc66f4)       1.234     9        0.471
Partial moves, parents (345f8fa)   0.659     5        0.241
Clock gates left out (1381ab5)     0.370     0        0.160
================================== ========= ======== =========

Commit 5cc66f4 moves a leaf fine-grain gate by as much as centres its
port registers on the mean. Commit 345f8fa lets a move take the nearest
earlier net where none reaches the target, feeds taps from up to three
times the reach, and moves a parent block gate (the BIST's) when nothing
in a gate's branch is early enough. Commit 1381ab5 leaves the clock gates
out of the port registers and of the mean.

Two of the trials failed for reasons that the step now guards against.
Moving the register file's gate together with the gates below it took
those gates 0.55 to 0.85 ns earlier than their own moves had aimed for,
so only a gate with no gate below it moves as a whole, and a parent gate
moves only when all the port registers below it fit the window together. Moving the
late registers of a wide group one by one, instead of the gate, found no
earlier net for most of them (the register file's read_select registers
among them) and left 214 beyond 0.3 ns before the second pass, so the
gate moves and only the registers still late after centring move alone.

The port step database of this run equals the last trial's byte for
byte. After the tree stage's repair, its clock report (``make
clock-report``'s script on ``4_cts.odb``, placement estimate) reads
0.368 ns at the slow corner and 0.159 ns at the fast corner. The signed
database's clock report (extracted, ``7_eco.spef``) reads:

=========== ======== ============ ======== ========== ========= ========
Clock       Corner   Port regs    Minimum  Maximum    Clock     Largest
                                                      mean      distance
=========== ======== ============ ======== ========== ========= ========
clk         slow     876          4.786    5.606      5.168     0.438
clk         fast     876          1.867    2.234      2.034     0.199
=========== ======== ============ ======== ========== ========= ========

Routing widened the largest distance at the slow corner from 0.368 to
0.438 ns. The mean
insertion delay of clk is 5.168 ns at the slow corner and 2.034 ns at
the fast corner, still over the 5.0 ns budget of section 11.1 of the
specification by 0.17 ns (run 15: 5.22 ns). The signed database holds
11 buffers in the port step's strings and 29 tap buffers, where run 15's
held 120 and 4.

.. image:: 19_clock_tree.png

The clock-tree picture is drawn by the scripts that ``make clock-picture``
runs, from the signed database: clock nets from driver to load.

3. ECO: the electrical check of the last routing
================================================

Run 15 left two pins 1 to 2% over the capacitance limit from the last ECO
round's reroute, which no stage had checked. The ECO now extracts its
last routing, reads it with the capacitance scaled 5% above sign-off's
corner scaling, sizes up or buffers the drivers of nets over a limit and
reroutes only those nets, up to twice:

=================== ===================================== ===============
Step                Repair                                Rerouted nets
=================== ===================================== ===============
Round 1             28 drivers sized, 340 cells added     850
Round 2             3 drivers sized, 1 buffered, 59 cells 145
Electrical check 1  13 drivers sized up                   50
Electrical check 2  3 drivers sized up, 1 buffered        16
=================== ===================================== ===============

Round 1 repaired setup from -0.342 to +0.104 ns, and its reroute took
it back to -0.268 ns (round 2's starting point), which round 2 repaired
to +0.030 ns. The extraction of the final routing, read as sign-off
reads it, gave +0.112 ns and hold +0.126 / +0.038 ns. Every reroute
runs the detailed router on the whole database and is followed by up to
two antenna rounds, so the two checks took about 40 of the stage's 91
minutes (run 15's ECO: 51 minutes). The second check still repaired four nets,
and no third extraction checks its reroute; sign-off found no pin over a
limit. A trial of the ECO on run 15's final database with one round (6
threads, not a run of the flow) saw the same check repair 16 and then 1
net.

4. Sign-off
===========

Run 19's own ``make signoff`` at 1381ab5 built the views, and its
sign-off run was stopped in its first minutes, since the ECO's last
extraction read setup +0.112 ns, 0.219 ns from the recorded -0.107 ns
and beyond the record check's 0.194 ns. Its project scripts were
stopped with it and their outputs removed.

``signoff run signoff/vcat_ddc.toml --only slack,clocks,electrical
--record`` on the views then passed every item of the three groups and
failed only on their pending rows, under which nothing failed::

    FAIL  clocks       16 of 17 items passed, 395 s
            fail pending/*: nothing fails under the pending row vcat_ddc:clocks: remove the row
    figures: period_ns=9.708 setup_slack_ns=0.11731 hold_slack_ns=0.037581

Commit 7beabb5 recorded those figures and emptied ``signoff/pending``.
In the clone, checked out at 7beabb5, ``make`` found the views up to
date and ``make signoff`` ran the sign-off command, the own scripts and
the hand-off check. It ended::

    SIGNOFF FAIL vcat_ddc (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
    HANDOFF TIMING PASS

The record group failed on one figure::

    fail excepted_endpoints | 935, recorded as 931 (within 0.02)

The two shift-mode exceptions of the functional inputs (a 40 ns maximum
delay and a hold false path, lines 81 and 82 of the shift SDC) now cover
222 endpoints where run 15's covered 220. The two more are the inputs of
antenna diodes that the router put on nets from functional inputs: the
sign-off timer counts a diode's input as an endpoint, and the diodes on
those nets are nine here and seven in run 15. The exceptions and the
logic are unchanged. ``signoff run signoff/vcat_ddc.toml --only
exceptions --record`` on a copy of the views renewed the figure
(commit 870de4a).

In the clone, checked out at 870de4a, ``make signoff`` ran the sign-off
command, the own scripts (their earlier outputs removed first) and the
hand-off check again on the same views. It ended::

    SIGNOFF PASS vcat_ddc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    HANDOFF TIMING PASS

``signoff run signoff/vcat_ddc.toml --release`` ran beside it on the same
views and from the same commit, and ended::

    SIGNOFF PASS vcat_ddc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its record group passed all 25 items against ``runs/signoff.csv``.

The sign-off figures on the views (make signoff at 7beabb5; the run at
870de4a read the same figures):

================================ ============================================
Group                            Result
================================ ============================================
slack                            setup +0.136 ns and rst_n recovery
                                 +0.117 ns at the slow corner (func), hold
                                 +0.038 ns at the fast corner, removal
                                 +0.210 ns; every mode and corner met
clocks                           port skew on clk 0.417 / 0.259 / 0.210 ns
                                 (slow, typical, fast; at most 0.5), 0 of
                                 876 port registers over; clock slew
                                 134.8 ps at typical (at most 150)
electrical                       no pin over its slew, capacitance or
                                 fanout limit in either mode or any corner
power                            66.43 mW at full load, typical corner,
                                 100% of 239,211 pins annotated; clock
                                 47.84 mW, macros 0.10 mW
ir                               0.742% on VDD (8.91 mV), 0.771% on VSS
                                 (9.25 mV), at most 1.6%
routing, drc, lvs, antenna       clean; DRC runs the kit's main deck
gatesim                          16 of 16 runs pass on the synthesized and
                                 final netlists
================================ ============================================

The hand-off check matched all 24 figures of sign-off to 0.1 ps.

5. Own scripts
==============

The project's own scripts all passed on the ECO netlist, in make signoff
at 7beabb5 and again at 870de4a:

================================ ============================================
Check                            Result
================================ ============================================
Scan shift                       8 chains of 1,139 flops, 1,299 shift cycles
Four-state reset                 84 control bits known in every cycle
Netlist BIST                     12 banks in 20,497 cycles, mbist_fail 0;
                                 stuck bit 17 of bank 5 reported (0x020)
Power, full / idle / quarter     66.68 / 7.37 / 27.55 mW, ratios 11.05% and
                                 41.32% (at most 15% and 45%)
Gated flops                      98.22% (8,950 of 9,112)
Utilization at floorplan         53.04%
Chip selects, idle and quarter   0 and 0
================================ ============================================

6. Not checked
==============

The ECO's last reroute (four nets of the second electrical check) is not
extracted again by the flow; sign-off found no pin over a limit. The
stages before the ECO still read the SDC before any parasitics. The mean
insertion delay stays over the 5.0 ns budget of section 11.1 of the
specification.
