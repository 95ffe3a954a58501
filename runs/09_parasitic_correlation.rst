=========================================================
Run 09: wire estimates against the sign-off extraction
=========================================================

Run 09 compares the wire parasitics that the flow estimates with those
that sign-off extracts, on one database, and fits new wire values to
the extraction. The database is the ECO stage's result of run 08
(commit b21309e), which sign-off extracted and timed in that run.
Every figure is at the slow corner in the func mode unless a hold
figure is named, and the OpenROAD sessions used at most 4 threads in
all. The fitted values are in ``flow/scripts/wire_rc.tcl``, which every
stage sources in place of the platform's ``setRC.tcl`` from the commit
that added this record. Runs 01 to 08 used ``setRC.tcl``, and the final
and ECO stages now read their extraction at each corner with sign-off's
capacitance scaling.

1. Sign-off's extraction
========================

Sign-off extracts the routed database with OpenRCX and the platform's
pattern rules, the same rules that the final and ECO stages use. Its
typical SPEF is identical to the ECO stage's own ``7_eco.spef`` apart
from the date line. Its slow and fast SPEFs are that file again with
the capacitance unit changed::

    *C_UNIT 1.12 PF        (slow, maximum RC)
    *C_UNIT 0.88 PF        (fast, minimum RC)

Resistance is not scaled. The final and ECO stages read their own SPEF
into the slow corner unscaled, so they time setup with 12% less wire
capacitance than sign-off does.

A session that reads sign-off's slow SPEF and its copy of the func SDC,
in the order that sign-off uses, reproduced sign-off's figures::

    RESULT spef setup WNS -2.1675 TNS -260.325

Its slacks of the 300 worst setup endpoints match sign-off's report to
the picosecond, so that session serves as the reference for every
table below.

2. Method
=========

The placement estimate (``estimate_parasitics -placement``) and the
global route estimate (``estimate_parasitics -global_routing``) were
each written to a SPEF on the same database, once with the platform's
values and once with the fitted values. The global route estimate
used the route guides stored in the database. It warned of a missing
route on 25 nets that the ECO had changed, and those nets are counted
in the tables as the estimate left them. A new global route of the
routed database was tried and routed no net, since the router skips
nets that are already routed.

Each net was compared by three figures:

* total capacitance, ground and coupling, with coupling counted as
  grounded
* total resistance
* Elmore delay from the driver to the load that is farthest in the
  sign-off network, with the slow Liberty pin capacitance at every load

Routed length per layer and via counts come from the ECO stage's DEF.
A net's layer in the tables is the layer that carries most of its
routed length. Ratios are estimate over sign-off, as sums over the nets
of a group, so long nets weigh most.

3. Fit of layer and via values
==============================

Sign-off's capacitance and resistance of every routed net were fitted
by least squares to the net's routed length per layer, and resistance
also to its via count per cut layer. The fit over all 71,626 nets gave
these values, against the platform's (via resistance in ohm a cut):

======== ============ ============ ============= ============= ============
Layer    R fit        R platform   C fit, slow   C platform    Routed
         (ohm/um)     (ohm/um)     (fF/um)       (fF/um)       (mm)
======== ============ ============ ============= ============= ============
Metal1   0.689        8.546        0.179         0.000         284
Metal2   0.439        2.535        0.185         0.169         1,538
Metal3   0.441        1.543        0.221         0.183         2,481
Metal4   0.437        0.631        0.189         0.166         952
Metal5   0.440        0.684        0.232         0.086         2,046
Via1-4   20.1 a cut   2.0 a cut
======== ============ ============ ============= ============= ============

Resistance fits to within 0.2% on 80% of the nets over 30 um, so the
extraction's resistance is length and vias alone. Capacitance varies
with the neighbours, and on nets over 30 um sign-off reads 0.83 to 1.16
times the fit (10th to 90th percentile, median 1.01). The horizontal
layers (Metal3, Metal5) carry more capacitance per micron than the
vertical ones. Clock nets alone gave the same values within 3%, apart
from Metal5 at 0.253 fF/um. The platform's Metal2 and Metal3 resistance
is 3.5 to 5.8 times the extraction's, its via resistance a tenth, and
its Metal5 capacitance 0.37 of it.

4. Fit of the placement values
==============================

The placement estimate multiplies one value per micron by the Steiner
length of each net. Its capacitance was fitted as the sum of sign-off's
capacitance over the sum of Steiner lengths, for nets of a Steiner
length over 30 um. The resistance was then fitted so that the sum of
the Elmore delays of those nets matches sign-off's. A fit to the total
resistance would follow the vias, which make up most of the resistance
of short nets but little of any delay.

======== =============== =============== =============== ===============
Nets     R fit           R platform      C fit, slow     C platform
         (ohm/um)        (ohm/um)        (fF/um)         (fF/um)
======== =============== =============== =============== ===============
Signal   1.005           2.073           0.2425          0.1731
Clock    1.339           2.486           0.2217          0.1448
======== =============== =============== =============== ===============

The spread left is wide. Over signal nets above 30 um, sign-off's
capacitance is 0.71 to 1.09 times the fit (median 0.90), and its Elmore
delay 0.68 to 4.5 times (median 1.84). Most nets route within a few
percent of their Steiner length, but a tail of long nets detours around
the banks, and no single value per micron matches both. The ratio below
is routed length over Steiner length:

================ ======== ========== ========== ==========
Steiner length   Nets     Median     90th       Ratio of
(um)                      ratio      percentile sums
================ ======== ========== ========== ==========
0-10             20,690   1.00       1.32       1.00
10-30            18,473   0.99       1.14       1.01
30-100           14,413   1.03       1.13       1.04
100-300          7,297    1.03       1.09       1.04
300-1000         4,410    1.03       1.72       1.22
1000+            728      1.03       1.51       1.15
================ ======== ========== ========== ==========

The worst setup path of run 08 goes through one of these. Its net
net29228, driven by fanout29236 (buf_2) to 8 loads, is routed over
2,563 um for a Steiner length of 548 um. Sign-off reads 549.6 fF on
it, the placement estimate 94.9 fF with the platform's values and
132.9 fF with the fitted ones, and the global route estimate 345.8 and
552.8 fF.

5. Per-net ratios before and after
==================================

The first table gives the ratios of signal nets by routed length. C is
the capacitance ratio and D the Elmore delay ratio, each for the
platform's values (old) and the fitted values (new).

========= ====== ===== ===== ===== ===== ===== ===== ===== =====
Length    Nets   Placement C Placement D GRT C       GRT D
--------- ------ ----------- ----------- ----------- -----------
(um)             old   new   old   new   old   new   old   new
========= ====== ===== ===== ===== ===== ===== ===== ===== =====
0-10      20,774 0.84  1.18  0.23  0.70  1.81  2.19  0.69  0.97
10-30     18,020 0.84  1.17  0.40  0.69  1.19  1.45  0.79  0.98
30-100    14,351 0.82  1.15  0.65  0.70  1.00  1.22  0.96  0.88
100-300   7,525  0.80  1.12  1.23  0.97  0.79  1.07  1.15  0.89
300-1000  4,082  0.73  1.03  1.84  1.29  0.62  1.00  1.18  1.00
1000+     1,259  0.58  0.82  1.50  1.04  0.59  1.01  1.25  1.14
========= ====== ===== ===== ===== ===== ===== ===== ===== =====

Clock nets, in the same form:

========= ====== ===== ===== ===== ===== ===== ===== ===== =====
Length    Nets   Placement C Placement D GRT C       GRT D
--------- ------ ----------- ----------- ----------- -----------
(um)             old   new   old   new   old   new   old   new
========= ====== ===== ===== ===== ===== ===== ===== ===== =====
0-10      310    0.89  1.36  0.36  0.79  1.98  2.35  0.76  0.99
10-30     986    0.78  1.16  0.58  0.79  1.15  1.45  1.03  0.96
30-100    2,318  0.77  1.12  0.84  0.88  0.98  1.21  1.21  0.99
100-300   1,586  0.75  1.11  1.53  1.23  0.85  1.09  1.58  1.02
300-1000  257    0.65  0.97  1.96  1.56  0.67  1.00  1.68  1.03
1000+     158    0.47  0.72  1.19  0.97  0.59  0.98  1.26  1.10
========= ====== ===== ===== ===== ===== ===== ===== ===== =====

Signal nets by the layer that carries most of their length:

======== ========= ====== ===== ===== ===== ===== ===== ===== ===== =====
Layer    Length    Nets   Placement C Placement D GRT C       GRT D
-------- --------- ------ ----------- ----------- ----------- -----------
         (um)             old   new   old   new   old   new   old   new
======== ========= ====== ===== ===== ===== ===== ===== ===== ===== =====
Metal1   0-10      153    0.95  1.34  0.23  0.61  1.14  1.86  0.74  0.50
Metal1   10-30     360    0.97  1.36  0.37  0.64  0.48  1.53  1.19  0.50
Metal1   30-100    306    0.91  1.27  0.93  0.91  0.39  1.16  1.85  0.78
Metal1   100-300   442    0.92  1.29  1.46  1.15  0.25  1.07  1.58  0.81
Metal1   300-1000  76     0.88  1.23  1.81  1.29  0.27  1.03  2.05  0.95
Metal1   1000+     43     0.56  0.78  1.03  0.71  0.42  1.02  2.86  1.05
Metal2   0-10      11,458 0.95  1.34  0.27  0.84  2.07  2.42  0.78  1.02
Metal2   10-30     9,126  0.88  1.23  0.41  0.72  1.25  1.49  0.85  0.93
Metal2   30-100    6,305  0.85  1.19  0.59  0.68  1.05  1.26  1.00  0.85
Metal2   100-300   1,173  0.85  1.19  0.85  0.72  0.94  1.12  1.24  0.75
Metal2   300-1000  384    0.72  1.01  1.49  1.06  0.77  0.99  2.71  0.96
Metal2   1000+     71     0.58  0.81  1.05  0.73  0.71  1.03  2.44  1.08
Metal3   0-10      9,055  0.73  1.03  0.20  0.58  1.60  2.00  0.61  0.94
Metal3   10-30     8,230  0.80  1.12  0.40  0.68  1.16  1.40  0.73  1.06
Metal3   30-100    7,133  0.79  1.10  0.68  0.71  0.98  1.19  0.92  0.91
Metal3   100-300   4,843  0.79  1.11  1.25  0.98  0.89  1.08  1.28  0.89
Metal3   300-1000  1,369  0.78  1.09  1.81  1.27  0.81  1.02  1.58  0.93
Metal3   1000+     193    0.55  0.77  1.23  0.85  0.76  1.00  1.92  1.10
Metal4   0-10      103    0.69  0.96  0.14  0.38  1.34  1.53  0.34  0.45
Metal4   10-30     288    0.85  1.19  0.31  0.51  1.19  1.38  0.54  0.76
Metal4   30-100    520    0.90  1.27  0.75  0.77  1.01  1.19  0.81  0.98
Metal4   100-300   179    0.90  1.26  1.40  1.10  0.94  1.11  0.88  0.98
Metal4   300-1000  439    0.65  0.91  1.48  1.05  0.73  0.96  0.98  0.96
Metal4   1000+     239    0.58  0.82  1.40  0.97  0.71  0.99  1.26  1.11
Metal5   0-10      5      0.62  0.88  0.09  0.28  1.05  1.62  0.33  0.38
Metal5   10-30     16     0.67  0.94  0.23  0.36  0.74  1.12  0.33  0.76
Metal5   30-100    87     0.87  1.22  0.66  0.65  0.72  1.28  0.46  1.11
Metal5   100-300   888    0.75  1.05  1.40  1.06  0.49  1.03  0.47  1.06
Metal5   300-1000  1,814  0.73  1.02  2.05  1.44  0.47  1.00  0.62  1.06
Metal5   1000+     713    0.59  0.83  1.66  1.15  0.51  1.01  0.90  1.16
======== ========= ====== ===== ===== ===== ===== ===== ===== ===== =====

With the fitted values the global route estimate is within 3% of
sign-off's capacitance on nets over 300 um on every layer but Metal4
(0.96), and within 16% of its delay. On nets under 30 um it reads 1.45
to 2.19 times sign-off's capacitance, up to 2.42 on Metal2. The likely
cause is that the router's segments start at the centres of its routing
cells rather than at the pins, which was not traced further. These nets carry
little of any path's delay, but they make the estimate's total
negative slack pessimistic (section 6).

6. Slack before and after
=========================

The next table gives the slack of sign-off's 300 worst setup endpoints
under each source. The difference is the estimate's slack less
sign-off's, so a positive difference is optimistic.

==================== ============ ======== ======== ======== ======== ==========
Source               Worst of     Mean     Median   10th     90th     Within
                     the 300 (ns) diff.    diff.    pct.     pct.     0.2 ns
==================== ============ ======== ======== ======== ======== ==========
Sign-off SPEF        -2.167       0        0        0        0        300
Placement, platform  +0.299       +2.233   +2.444   +1.377   +2.896   0
Placement, fitted    -1.449       +0.878   +1.090   +0.058   +1.613   74
GRT, platform        -1.036       +1.233   +1.461   -0.239   +1.820   4
GRT, fitted          -1.780       -0.025   +0.193   -0.989   +0.338   88
==================== ============ ======== ======== ======== ======== ==========

The figures of the whole design below come from sessions with both
corners, setup at the slow corner and hold at the fast one. The fitted
rows sourced ``wire_rc.tcl`` itself. The sign-off row's hold figure is
that of sign-off's own fast run in run 08.

==================== ============ ============ ============
Source               Setup WNS    Setup TNS    Hold WNS
                     (ns)         (ns)         (ns)
==================== ============ ============ ============
Sign-off SPEF        -2.168       -260.3       -0.071
Placement, platform  -0.255       -0.3         +0.059
Placement, fitted    -1.449       -86.7        +0.050
GRT, platform        -1.036       -39.4        -0.958
GRT, fitted          -1.780       -314.5       -0.025
==================== ============ ============ ============

The two-corner sessions logged the same slow-corner figures as the
single-corner ones, so the per-corner values in ``wire_rc.tcl`` take
effect::

    VERIFY wire_rc.tcl placement setup slow WNS -1.4487 TNS -86.748, hold fast WNS 0.0504
    VERIFY wire_rc.tcl global_routing setup slow WNS -1.7800 TNS -314.490, hold fast WNS -0.0246

With the fitted values the global route estimate has no mean bias on
the worst endpoints, though single endpoints still differ by -0.99 to
+0.34 ns (10th to 90th percentile). The placement estimate stays about
0.9 ns optimistic there. The fitted values take 1.4 ns of that bias
away, and the rest is likely the detours of section 4, which only the
global route sees, so a setup margin at placement or repair with global
route parasitics has to cover it.

7. What was not checked
=======================

The fit was made on one database, the routed netlist of run 08. The
placement and global route databases of that run have other nets
(the repair buffers came later), so the estimates were not compared
on them. No stage was run with ``wire_rc.tcl``, so its effect on
repair, on the clock tree and on the routed result is not known.

The fast corner's capacitance is the slow fit scaled by 0.88/1.12,
as sign-off scales its SPEF, and was not fitted to the fast SPEF on its
own. Hold was compared only as the worst slack at the fast corner.
The shift mode was not timed. Coupling capacitance was counted as
grounded in the per-net figures, as the estimates do. The TopVia
values are those of the technology LEF, since no net is routed above
Metal5.
