=======================================================
Run 24: the latency cut on clk's strings only
=======================================================

Review finding D4 (``doc/design_review.rst``, section 5): the 0.45 ns
latency cut of section 11.1 of the Specification was derived for clk,
but the delay-string pass takes it from the strings of clk_bus too. Run
24 judges the fix through global routing, on run 22's placement.

The fix gives each string the clock of its first sink and takes the cut
from clk's strings only (``string_cut`` in ``cts_delay.tcl``; not in
the flow of release 1.2). Run 24 is the flow's own targets from the
tree stage to global routing, ``make .../5_1_grt.odb`` with 6 flow
threads, in a clone of commit 8724544 with that change, its synthesis
to detailed placement databases copied from run 23's clone (equal to
run 22's byte for byte). It took 19 minutes to global routing.

The check pass of the strings reads, for the two strings of clk_bus:

::

    run 23  String 144 delaybuf_16_clk_bus  28 pins, 10 buffers 1.050 ns, 3 cells 0.559 ns, end +0.032 ns, mean 1.651 ns (builder's 2.001)
    run 23  String 145 delaybuf_4_clk_bus   27 pins,  3 buffers 0.312 ns, 0 cells 0.000 ns, end +0.172 ns, mean 1.746 ns (builder's 1.973)
    run 24  String 144 delaybuf_16_clk_bus  28 pins, 10 buffers 1.050 ns, 3 cells 0.935 ns, end -0.026 ns, mean 2.043 ns (builder's 2.001)
    run 24  String 145 delaybuf_4_clk_bus   27 pins,  3 buffers 0.312 ns, 2 cells 0.190 ns, end -0.040 ns, mean 2.003 ns (builder's 1.973)

With the fix the two strings end within 0.04 ns of the builder's aim
instead of 0.35 and 0.23 ns early (run 23's mean against the builder's),
and the pass adds two delay cells (289 against 287). Nothing of clk
changes: the largest lateness stays +0.308 ns, the mean arrival of clk
5.466 ns, and the port passes move the same groups.

========================================== =============== ===============
Figure                                     Run 23 (1.2)    Run 24 (fix)
========================================== =============== ===============
clk_bus port registers from the mean, slow 0.328 ns        0.132 ns
clk_bus port registers from the mean, fast 0.117 ns        0.044 ns
clk port registers from the mean, slow     0.386 ns        0.386 ns
Mean insertion delay of clk, slow          5.419 ns        5.419 ns
Mean insertion delay of clk_bus, slow      2.054 ns        2.116 ns
Setup after the tree's repair              +0.310 ns       +0.310 ns
Hold fast after the tree's repair          +0.031 ns       +0.031 ns
Global route, overflow                     0               0
Global route, setup after repair           +0.118 ns       +0.127 ns
Global route, hold slow / fast             +0.127 / 0.097  +0.127 / 0.097
========================================== =============== ===============

The clock figures are the clock report (``report_clock_tree.tcl``, as
``make clock-report`` runs it) on each tree database, wires estimated
from placement. The fix does what D4 asks and costs nothing that
the tree stage or global routing shows. It was not routed in detail or
signed off, so it is not part of release 1.2; D4 stays open until a
release is built with it.
