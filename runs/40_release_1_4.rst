==================================================
Run 40: release 1.4, the ECO stage in two sessions
==================================================

Run 40 is the ECO stage of commit 8e175fd, with extraction in a child
session (commit 39bbbac), on the final database of run 39, then
``make handoff`` and the own clock report. Its logs were on a machine
that was since replaced and are not kept; the figures below are those
that were read from them while the run was on that machine.

1. How it was made
==================

A clone of main was given a copy of run 39's build folder, whose final
database is that of 57c73f0's flow up to the final stage (equal in
content to run 36's inputs). Its stamps were set so that only the ECO
stage and the views ran. A first attempt ran the stage of 39bbbac in
one session: every line up to the first closing check equalled run 39's,
and the detailed router again stopped with DRT-0206 on the same nets.
A replay of the first closing check in a fresh OpenROAD session on run
39's ``7_eco_closing.odb``, 4 threads, outside the repository, added the
same 48 hold cells, warned of congestion (GRT-0115) and routed them in
6.4 minutes with no violation. Commit 8e175fd therefore runs the closing
checks in a session of their own (``ECO_PART=close``), and run 40 ran
that session on the first attempt's ``7_eco_closing.odb``.

2. ECO stage
============

The repair session's figures equal run 39's: 504 cells in round 1, 56
in round 2, 3 buf_8 in the first electrical check (setup -0.593 ns),
-0.624 ns at the second. In the closing session the first closing check
read setup -0.372 ns and hold -0.059 ns at the fast corner and added 48
sg13g2_dlygate4sd3_1, with 4 cells resized or moved and 103 nets to
reroute. The incremental global route warned of congestion (GRT-0115),
no guide was marked congested, and the detailed route took 5.3 minutes
and ended with 0 violations. The second closing check read setup
+0.1684 ns and hold +0.0681 ns and had nothing to repair. After the ECO,
on its extraction: setup +0.168 ns, hold +0.125 ns slow and +0.068 ns
fast, clock slew 0.165 ns at worst.

Each extraction in its child session took 0.4 to 0.7 minutes. The ECO
database's DEF has 122,101 router patches and no non-orthogonal wire,
and 0 antenna nets. ``make handoff`` wrote every view.

3. Clock report
===============

``make clock-report-signed`` (2 threads) on the ECO database with its
extraction read the mean insertion delay of clk at 5.673 ns at the slow
corner (8,931 pins, 4.388 to 7.001 ns) and 2.249 ns at the fast corner,
clk_bus 1.925 and 0.719 ns, and the shared gate's branch 6.289 ns.

4. Not done
===========

* No sign-off run was made on run 40's views. Run 41 is the sign-off
  of the same inputs from a clean checkout.
