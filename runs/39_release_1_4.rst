=================================================
Run 39: release 1.4, the ECO stage stops
=================================================

Run 39 is ``make handoff JOBS=12 FLOW_THREADS=12`` in a clean clone of
57c73f0, brought to 1e8e66b and then to the commit after it once the
final database was written (both change only the ECO stage's script and
the testbench). No view and no sign-off run was made: the ECO stage
stopped each time in its first closing check.

1. Stages to the final database
===============================

Synthesis to the final database took 67 minutes. The final stage's
extraction reads setup -0.126 ns and hold -0.105 ns at the fast corner,
equal to run 36's, whose inputs are equal in content.

2. ECO stage
============

The stage was run twice on the same final database, at 12 threads;
every line up to the first closing check's reroute is the same in both.
Its lines, from the second:

::

   Round 1, before repair: setup slow WNS -0.126 ns TNS -0.126 ns, hold slow 0.056 ns, hold fast -0.105 ns (TNS -0.230 ns)
   ECO round 1: 504 cells added, 41 resized or moved, 25 clock nets of moved pins, 1086 nets to reroute
   Round 2, before repair: setup slow WNS -1.248 ns TNS -5.581 ns, hold slow 0.145 ns, hold fast 0.042 ns (TNS 0.000 ns)
   ECO round 2: 56 cells added, 4 resized or moved, 3 clock nets of moved pins, 123 nets to reroute
   Electrical check 1, extracted with margin 1.05: setup slow WNS -0.593 ns TNS -2.994 ns, hold slow 0.109 ns, hold fast -0.074 ns (TNS -0.149 ns)
   Electrical check 1: 3 cells added, 11 resized or moved, 0 clock nets of moved pins, 60 nets to reroute
   Electrical check 2, extracted with margin 1.05: setup slow WNS -0.624 ns TNS -3.213 ns, hold slow 0.110 ns, hold fast -0.074 ns (TNS -0.157 ns)
   Closing check 1: setup slow WNS -0.372 ns TNS -1.261 ns, hold slow 0.127 ns, hold fast -0.059 ns (TNS -0.116 ns)
   Closing check 1, after repair: setup slow WNS 0.177 ns TNS 0.000 ns, hold slow 0.127 ns, hold fast 0.100 ns (TNS 0.000 ns)
   Closing check 1: 48 cells added, 4 resized or moved, 0 clock nets of moved pins, 103 nets to reroute
   Closing check 1: added by master: sg13g2_dlygate4sd3_1 48
   [WARNING GRT-0115] Global routing finished with congestion.
   Closing check 1: no guide marked congested
   [ERROR DRT-0206] checkConnectivity error.

The three buffers of the first electrical check went at their macro
pins (eco_drive_9 to 11, legalized at y = 1179.4 to 1644.3 um). The
first closing check's 48 hold delay cells lie over the whole die. Their
incremental global route ended with a total overflow of 9 (4 on Metal2,
1 on Metal3, 4 on Metal5) at 0.10% usage, the router marked no guide
congested and wrote no congestion report, and the detailed router then
stopped with DRT-0206 after its first iteration (2,385 violations). At
57c73f0 the same global route stopped the stage with GRT-0116. The
second run kept the database before the closing checks
(``7_eco_closing.odb``) and the one at the router's stop.

3. Trials on the database before the closing checks
===================================================

A copy of the stage that reads ``7_eco_closing.odb`` and runs only the
first closing check, 4 threads, outside the repository, was tried three
ways: as the stage does it, with a full global route (30 congestion
iterations) after the incremental one, and with the incremental one
stopped by GRT-0116 and the full route after it. The full global route
ended with no overflow (wire length 61,257 um against 48,880). Every
trial then stopped in the detailed router with DRT-1010, unsupported
non-orthogonal wires read back from the saved database (on Metal1 to
Metal3, many at y = 532.89 and 1617.75 um, the lower edge of macro
pins, where the Metal2 DRC misses of review finding F18 lie, and at
the die's edges on scan_out and lcas_mst). So a routed database
written and read again cannot be routed further here, and the trial
could not show whether the full global route mends the stop.

4. Not done
===========

* No ECO database, GDS, views or sign-off run of release 1.4 at this
  commit; no own scripts and no clock report.
* The location of the overflowed gcells was not found: the incremental
  global route writes neither a report nor marked guides.
