===========================
Run 36: release 1.4, again
===========================

Run 36 repeats run 35, whose databases were lost before its views and
sign-off, from a clean clone at the same flow, and takes it to the
sign-off command. It found a fault that no stage of the flow reads,
registers' clock-pin slew (review finding F15), whose mend run 37
carries.

1. How the run was made
=======================

Commit 3cbac5a (the flow of 29c5ff5; 4c4a6f2 and 3cbac5a change a
comment and the records only) was cloned into a new folder with an
empty build folder at 02:57 on the machine's clock, and ``make signoff
JOBS=12 FLOW_THREADS=12 SIGNOFF_ARGS=--record`` built every result from
the RTL. At 03:24, during detailed routing, the clone was fast-forwarded to
6813bae, which changes the records of run 35 and takes the pending rows
of run 34's slack and clocks misses out of ``signoff/pending``, since
sign-off fails a pending row under which nothing fails. No input of the
flow changed. From 05:00 the run's processes ran at a lower priority
(nice 15) than run 37's ECO stage beside it.

This machine ran the stages in about half of run 35's times. Every
figure that the flow printed, from the port passes of the tree stage to
the last line of the ECO stage, equals run 35's.

2. Stages
=========

The times are the end times of each stage's results.

=================== ======== ======== =============================================================
Stage               Ended    Minutes  Figures
=================== ======== ======== =============================================================
Synthesis           02:58:54 1.1      as run 35
Scan to PDN         02:59:07 0.2
Placement           03:04:09 5.0
Clock tree          03:10:22 6.2      port passes and macro taps as run 35; setup +0.302 ns,
                                      hold +0.116 / +0.100 ns after its repair
Global route        03:21:21 11.0     overflow 0; setup +0.080 ns, hold +0.123 / +0.100 ns
Detailed route      04:02:22 41.0     0 violations after the antenna round
Final               04:02:37 0.3      setup -0.126 ns, hold +0.056 / -0.105 ns (ECO extraction)
ECO                 05:32:22 89.7     setup +0.136 ns, hold +0.140 / +0.056 ns (its extraction)
GDS                 05:34:25 2.1
=================== ======== ======== =============================================================

The ECO stage's lines are those of run 35 (``35_release_1_4.rst``,
section 2), ending:

::

   Closing check 3: setup slow WNS 0.136 ns TNS 0.000 ns, hold slow 0.140 ns, hold fast 0.056 ns (TNS 0.000 ns)
   Closing check 3: setup 0.1356 ns, hold 0.0564 ns, no repair left
   After the ECO, extracted: setup slow WNS 0.136 ns TNS 0.000 ns, hold slow 0.140 ns, hold fast 0.056 ns (TNS 0.000 ns)

3. Clock-pin slew
=================

While the ECO stage ran, an OpenSTA session outside the repository
(typical Liberty, the final stage's extraction unscaled) read the slew
at every clock pin of the final database. Four registers read over the
150 ps that sign-off allows at the typical corner:

::

   g_bank[7].u_bank.bist_fail        192 ps   net clknet_2_2_0_g_bank[7].u_bank.clk_regs
   g_bank[3].u_bank.read_pointer     156 ps   net clknet_2_0_0_g_bank[3].u_bank.clk_regs
   g_bank[3].u_bank.entry_state[3]   156 ps   (same net)
   g_bank[3].u_bank.bist_mode        156 ps   (same net)

Each hangs straight on a buf_16's net of its bank's gated tree, among
buffer inputs several hundred microns away (bank 3's registers about
600 um from their driver). The same session at the slow corner, on the
extraction with sign-off's scaling of 1.12, read 0.219 to 0.258 ns for
them, 1.34 to 1.40 times the typical figures. No stage of the flow reads
a register's clock-pin slew, so the ECO stage could not see them; which
step hung them there was not traced. Commit a36240d adds a clock slew
step to the ECO stage (review finding F15), and run 37 runs it on this
run's final database.

The macro gates' clock inputs read up to 678 ps at typical
(u_clock_ctrl.g_gate[10].u_macro_gate), on the root-tree nets that the
macro taps load (review finding F13). Sign-off's clock slew check takes
registers' clock pins only, and no Liberty limit was read for them in
this session.

4. Sign-off and own scripts
===========================

``make signoff`` built the views and ran the sign-off command with
``--record`` from about 05:40, at the lower priority, beside run 37. It
ended:

::

   SIGNOFF FAIL vcat_ddc (not signed off): 24 passed; failed: gatesim, routing, drc, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The clocks group read the clock slew of section 3 at sign-off, now on a
register that the ECO stage's port balance had moved:

::

   fail slew/func/typ_1p20V_25C: 235.08 ps (at most 150), u_lcas_sink.lcas_rs_ack[3]$_DFFE_PN0P_/CLK; 5 of 9216 pins over

The gatesim group's lcas run had no verdict after 20 minutes (a
time-out, at the lower priority), so its later runs did not run. The
routing, drc and electrical misses are those of run 37
(``37_release_1_4.rst``, section 3): 15,695 Metal2 minimum-area misses
with no patch on any wire, 6 M2.a and 12 M2.b misses, and 165.6 and
149.7 fF on A_DOUT[13] and A_DOUT[20] of bank 10's macro. The slack
group passed. The own scripts and the hand-off checks ran; their output
was not read for this record, since run 37 supersedes the layout.

5. Not checked
==============

* The databases of run 35 are lost, so run 36's were compared with run
  35's printed figures only, not byte for byte.
* Which step of the tree stage hung the four registers of section 3 on
  the upper nets of their banks' trees was not traced.
