=====================================================
Run 13: run 12's tree routed after a two-round repair
=====================================================

Run 13 takes run 12's clock tree stage database (``4_cts.odb``, commit
6b88521) and runs the global-route stage of commit b12c79e, which
follows each timing repair with electrical repair and repeats the pair,
then detailed routing and the final stage of commit 6b88521 and the ECO
stage of commit 486a6e4, which repairs and legalizes twice in each
round. The global route used 4 threads and the later stages 6, in a flow
folder of their own beside run 12. Every figure is the stage's own, with
the fitted wire values and, from the final stage on, the extraction
read with sign-off's capacitance scaling. No sign-off run was made on
its views.

1. Global route
===============

Run 12's global-route stage went to detailed routing at -3.863 ns,
after its timing repair's reroute had detoured nets. The two-round
stage logged::

    Global route: setup slow WNS -4.361 ns TNS -153.923 ns, hold slow -0.603 ns, hold fast -0.497 ns
    After electrical repair: setup slow WNS -0.525 ns TNS -8.333 ns
    Round 1, after timing repair: setup slow WNS -3.863 ns TNS -150.883 ns, hold slow 0.027 ns, hold fast -0.157 ns
    Round 1, after electrical repair: setup slow WNS -0.242 ns TNS -7.028 ns
    Round 2, after timing repair: setup slow WNS -0.134 ns TNS -0.134 ns, hold slow 0.111 ns, hold fast 0.097 ns
    Round 2, after electrical repair: setup slow WNS 0.085 ns TNS 0.000 ns, hold slow 0.111 ns, hold fast 0.092 ns
    Overflow after repair: 0 places

Its first three figures equal run 12's at 8 threads.

2. Detailed route, final stage and ECO
======================================

The detailed route ended with no violation (46,867, 12,287, 11,042,
244, 1 and 0 in its iterations). Its antenna round found 471 violations
and placed 1,026 diodes, and after the reroute 45 nets stayed over the
ratio, with 7,041,854 um of wire and 579,867 vias. The final stage and
the ECO logged, against run 12:

=========================================== ================= =================
Figure                                      Run 12            Run 13
=========================================== ================= =================
Global route, end of stage                  -3.863 ns         +0.085 ns
Final stage, setup slow (WNS / TNS)         -3.041 / -113.3   -0.021 / -0.034
Final stage, hold slow / fast               -0.130 / -0.189   -0.190 / -0.063
ECO round 1, cells added / nets rerouted    818 / 1,680       766 / 1,577
ECO round 2 start, setup slow               -0.328 ns         +0.087 ns
ECO round 2, cells added / nets rerouted    95 / 192          63 / 130
After the ECO, setup slow                   -0.036 ns         +0.096 ns
After the ECO, hold slow / fast             +0.045 / +0.047   +0.083 / +0.031
Antenna nets after the ECO                  0                 0
=========================================== ================= =================

On run 12's ECO views the stage's own figure (-0.036 ns, TNS -0.073 ns)
equals the sign-off command's to the picosecond, so the stage figures of
run 13 are expected to carry over, but that was not run. In run 13's
first ECO round the second pass took setup from +0.026 to +0.103 ns,
after its electrical repair had left hold at -0.106 ns at the fast
corner for its timing repair to mend.

3. Not checked
==============

* No sign-off run, own script or hand-off view was made on run 13's
  views, so its clock port skew, electrical limits, DRC, LVS and power
  are unknown. The tree is run 12's, whose port skew missed.
* The two changes were not run apart: the ECO's second pass was judged
  only within this run.
* Run 13 mixes commits, and the RTL has since changed (commit b8cc20a),
  so a whole run from a clean checkout must follow.
