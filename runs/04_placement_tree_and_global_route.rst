==================================================
Run 04: placement repair, clock tree, global route
==================================================

Run 04 took the RTL through placement (commit 4252923), the clock tree
(commit 7548729) and four global routing attempts with eight threads. It
decided the placement repair, the lane OR along the channels, the macro
clock taps and the routing resources that the next stages use.

1. Placement
============

On this machine the RTL of run 03 placed at a slow-corner WNS of
-6.587 ns. The placement stage had no setup repair, so the scheduler and
alignment paths kept the single-strength gates that area mapping gives,
each driving up to 0.18 pF of wire. With ``repair_timing`` after the
electrical repair, the clk paths came to -0.026 ns. The remaining misses
were two artifacts of the constraints:

* ``scan_in[0]`` feeds the clk_bus flops at the head of chain 0, but was
  counted from clk. STA then compared the two unrelated clocks at their
  closest edges over a common multiple of the periods (-5.4 ns). The port
  is now counted from the bus clock.
* The stages left ``scan_en`` and ``test_mode`` free, which timed the
  same kind of path from ``scan_en``. All stages now hold the functional
  mode, the test pins are freed only while ``repair_design`` buffers their
  nets (their slew read 404 ns with the pins held constant), and hold in
  shift is repaired by a stage of its own after the tree.

A first global route of that placement overflowed by 8,574, mostly on
Metal4 over the third row of banks. The overflow followed the 768 lane
outputs of the twelve banks, which all ran to one 12-way OR, and the
cells that the placer had packed into the gutters. The lanes are now
merged along each channel from west to east, a column at a time, with
the partial words kept through synthesis, so that one 64-bit word a
channel reaches the east band. Soft blockages keep global placement out
of the gutters beside the banks.

The placement report of commit 4252923 reads::

    Core 3413.28 x 2275.56 um, cells 1041095 um2, macros 3167354 um2, utilization 54.18%
    Setup, slow corner: WNS 0.031 ns, TNS 0.000 ns
    Hold, fast corner:  WNS -0.295 ns, TNS -239.775 ns

The hold figure is with ideal clocks, before the tree.

2. Clock tree
=============

Each macro gate now has its clock input taken off the root net while the
trees are built, and is then tapped from the buffer of the root tree
whose arrival is nearest to 1.8 ns ahead of the mean arrival at the
bank's interface registers (1.5 ns of lead and 0.3 ns for the gate). The
stage logged::

    Macro clock taps: 274 candidate buffers on the root tree
    After the tree: setup slow WNS -2.074 ns TNS -223.499 ns, hold slow -0.812 ns, hold fast -0.827 ns
    After setup repair: setup slow WNS 0.050 ns TNS 0.000 ns
    [INFO RSZ-0032] Inserted 351 hold buffers.
    Shift mode: ... hold slow -3.127 ns, hold fast -1.634 ns
    [INFO RSZ-0032] Inserted 463 hold buffers.

The report gives a macro clock lead of 1.71 to 2.68 ns at the slow
corner and 0.70 to 1.05 ns at the fast corner, with hold slack of 0.25
to 1.52 ns at the macro inputs. The table compares the tree with run 02.

========================== ============== ==============
Figure                     Run 02         Run 04
========================== ============== ==============
Macro clock against its    lags 2.8 to    leads 1.71 to
registers (slow corner)    3.4 ns         2.68 ns
Hold buffers               7,880          351 + 463
Delay buffers of the tree  1,048          735
========================== ============== ==============

After the final legalization of the stage, setup read -0.697 ns, and the
report after the shift hold repair -2.220 ns. The report lists slews of
up to 5.9 ns on the enable nets of the root gates, whose flops the stage
moves beside the gates after placement repair, and on a few broadcast
nets whose buffers setup repair had removed. The global route stage
repairs both with routed parasitics.

3. Global route
===============

The routing resources were set from the congestion map of each attempt.
Every attempt started from the same tree. On the first placement of this
run, before the gutters were kept free, the settings of run 02 (0.65,
0.5 and 0.15 on Metal2, Metal3 and above) had left 8,574 overflows.

=========== ================ ========== ======== ===========================
Attempt     Adjustment       Iterations Overflow Where
            M2/M3/M4/M5
=========== ================ ========== ======== ===========================
b           0.5/0.4/0.1/0.1  30         1,715    channel B at the mouths of
                                                 the middle gutters
c           0.4/0.3/0.1/0.1  30         104      same, 69 of them on Metal5
d           0.4/0.3/0.1/0.05 30         2        channel B at x = 1548 um
e           0.4/0.3/0.1/0.05 60         2        the same two places
=========== ================ ========== ======== ===========================

Each attempt released capacity on the layers that the map showed
overflowing: Metal3 and Metal1 horizontally in channel B, and Metal5,
which is the only layer that crosses the banks east to west. The last
two overflows, one track each on Metal3 and Metal5, stayed through 60
iterations, so the stage now reports its overflow and places instead of
stopping, and detailed routing is left to clear them.

With global-route parasitics the stage read::

    Global route: setup slow WNS -7.139 ns TNS -1237.076 ns, hold slow -1.160 ns, hold fast -1.404 ns
    After setup repair: setup slow WNS -1.091 ns TNS -43.520 ns, hold slow -1.072 ns, hold fast -1.327 ns

The worst path before repair was a NOR4 of the lane select driving
0.36 pF at a 9.3 ns slew, which electrical repair fixed (225 slew and
107 capacitance violations, 332 buffers). Hold repair then ran for more
than half an hour without finishing a pass and was stopped. The stage
now runs the electrical repair only, and the timing that is left is
repaired on the routed database with extracted parasitics.
