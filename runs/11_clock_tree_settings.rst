======================================================
Run 11: clock tree settings on the placement of run 08
======================================================

Run 11 rebuilds the clock tree of run 08 with other settings and judges
each at the tree stage, before repair. Every variant starts from run
08's legalized placement (commit b21309e) and runs the tree stage of
commit f03b8d3 (``flow/scripts/cts.tcl``) with 4 threads, with the
settings below changed one group at a time. Timing and arrivals are
read with the placement estimate at the slow corner, with the platform's
wire values for variants A to J and the fitted values of run 09 for
variant K and for the port step, so K is not compared with the others.

1. Cause
========

The tree of run 08 had a mean insertion delay of 5.8 ns at the slow
corner and 3,603 tree buffers, every one a buf_16, with 912 delay
buffers (also buf_16) that the builder inserts to balance the gated
branches against each other and against the ungated root. Its log
gives the numbers::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0021]  Distance between buffers: 2 units (100 um).
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 898 delay buffers

Each of the 25 root gates and every fine-grain gate below them gets a
tree of its own, and a buffer every 100 um, at about 0.1 ns each at the
slow corner, makes most of a branch's delay across the die. The power
breakdown of run 10 puts 13.3 mW of run 08's 74.4 mW at full load in the
delay buffers alone.

2. Variants
===========

The variants and their results are given below. Setup is the slow
corner's worst slack and total negative slack before any repair. Port
registers are the registers on paths from and to the clk ports, and
their arrivals are at the slow corner. Clock power is the clock group of
OpenSTA's report at the slow corner with every gate open and an input
activity of 0.1, where it was read.

======= ============================================ ================ ================ ======== ======== ======== ==========
Variant Settings                                     Setup WNS / TNS  Port registers   Tree     Delay    Gate     Clock
                                                     (ns)             min/mean/max     buffers  buffers  chains   power (mW)
======= ============================================ ================ ================ ======== ======== ======== ==========
run 08  100 um, buf_16 leaves, dummy loads           -0.517 / -2.853  5.30/5.79/6.27   3,603    912      167      42.9
A       as run 08, no dummy loads                    -0.485 / -2.704  5.29/5.82/6.32   3,603    916      167
E       200 um, no dummy loads                       -0.384 / -2.388  5.06/5.51/6.10   3,151    802      167
F       300 um, gate chains at 300 um                -0.391 / -0.880  4.46/4.86/5.61   2,943    705      103
G       400 um, gate chains at 400 um                -0.416 / -1.313  4.50/4.85/5.49   2,877    712      77
H       F, buf_4 leaf buffers                        -0.174 / -0.480  5.03/5.40/6.25   2,943    801      103      33.1
I       H, buf_8 tree buffers                        -0.432 / -1.602  5.15/5.53/6.35   2,943    817      103      31.9
J       H, ungated sinks behind one root buffer      -0.372 / -0.723  4.37/4.89/5.52   2,942    739      126      32.4
======= ============================================ ================ ================ ======== ======== ======== ==========

Variants C and D, run 08's settings with ``-delay_buffer_derate 0`` and
with ``-balance_levels`` (both without dummy loads), gave the same
figures as A to the last digit: neither option reaches the builder's
latency balancing, which inserted 902 delay buffers in each. Variant K,
H with only buf_4 and buf_8 in the buffer list, made buf_8 the
characterization buffer but kept buf_16 delay buffers (970 of them), and
was left.

H was taken into the flow (commit 2b15b2f): buffers every 300 um, buf_4
leaf buffers and no dummy loads. It gave the best setup figures and
about a quarter less clock power than run 08's settings. J, which moved
the 128 ungated sinks behind one buffer beside the root gates, changed
little and was not taken.

The clock report (``make clock-report``, ``flow/scripts/report_clock_tree.tcl``)
of H's tree with the fitted wire values reads these insertion delays,
as derated arrivals over every register clock pin:

======== ====== ====== ========= ======= =========
Clock    Corner Pins   Minimum   Mean    Maximum
======== ====== ====== ========= ======= =========
clk      slow   9,244  2.105     5.353   6.506
clk      fast   9,244  0.825     2.148   2.649
clk_bus  slow   303    0.816     2.267   2.596
clk_bus  fast   303    0.289     0.852   0.979
======== ====== ====== ========= ======= =========

Its clock cells draw 31.9 mW at the slow corner with every gate open,
6.0 mW of it on the ungated root and 6.5 mW on the shared branch.

3. Port registers
=================

Every variant left the port registers about 1 ns apart, with the AHB
registers of u_regs on the ungated root latest. The clocks check allows
each of them 0.5 ns from their mean at every corner. With the fitted
wire values, H's tree reads:

========================= ========= ========= ========= ===========
Port registers of clk     Minimum   Mean      Maximum   Largest
                          (ns)      (ns)      (ns)      distance
========================= ========= ========= ========= ===========
u_xbar_out (77)           5.376               5.518
u_lcas_sink (78)          5.534               5.630
u_regs (221)              6.006               6.506
u_mbist (5)               6.038               6.136
All, slow corner          5.376     5.856     6.506     0.652
All, fast corner          2.196     2.285     2.649     0.364
========================= ========= ========= ========= ===========

The latest were behind four-flop fine-grain gates of u_regs (6.16 ns)
and straight on the ungated root (irq, ahb_hresp, ahb_hreadyout and the
data phase registers, 6.31 to 6.51 ns), where every net nearby is the
end of a delay string. A step between the tree and its repair
(``flow/scripts/cts_ports.tcl``, commit 6b88521) moves a late register's
clock pin, or that of its fine-grain gate, to an earlier net of the same
gated branch within 300 um, or hangs it on a buf_4 tap fed from an
earlier net up to 600 um away, and delays the early ones by a string of
buf_2 per clock net. On H's tree:

=================================== ============ ============
Port registers of clk               Before       After
=================================== ============ ============
Largest distance from mean, slow    0.652 ns     0.413 ns
Largest distance from mean, fast    0.364 ns     0.223 ns
Pins moved / taps / delayed         none         14 / 3 / 125
Setup WNS, slow (placement est.)    -2.591 ns    -2.938 ns
=================================== ============ ============

Two earlier forms of the step were tried and dropped. Moving the driving
buffer of a late register, or that buffer's driver, took whole subtrees
of u_regs 0.7 to 1.1 ns too early (4.77 ns at the earliest). A single
buf_2 per early register added only 0.12 ns.

4. Not checked
==============

* Nothing was routed. Every figure is a placement estimate of the tree
  before repair, and routing has widened the port registers' spread
  before (run 08: 0.48 ns from the mean at the tree with the platform's
  wire values, 1.37 ns at sign-off).
* The variants ran once each, and no setting was swept beyond the table.
* The clock power column counts the clock cells and nets only, with
  every gate open, so it is no workload's figure.
