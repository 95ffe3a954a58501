===========================
Run 35: release 1.4
===========================

Run 35 is the release run of release 1.4: a new layout from the RTL in
the outline fixed at the freeze, with the flow changes that run 34's
misses called for. Run 34 laid out the same RTL and ended SIGNOFF FAIL
on three things, each traced before this run:

* setup -0.008 ns on bank 11's read path (A_DOUT[6] to entry_data[70]):
  the tree stage had tapped bank 11's macro gate before the delay
  strings and port passes moved its registers, so the macro clock came
  0.127 ns after its interface registers instead of 1.5 ns before them
  (review finding F13), and the ECO stage repaired no setup after its
  last reroutes (F12);
* port skew 0.653 ns at the slow corner: the placement estimate that
  the tree stage's port step balances against misplaces single
  registers by up to 0.4 ns against the extraction (F9);
* clock slew 718 ps at typical on two registers of bank 2, hung by a
  max_length buffer of the tree builder's net repair on 1.7 mm of wire,
  which the leaf-net pass did not take (F14).

The RTL, testbench and constraints are those of run 34 (RTL of commit
04849a8, testbench of 63ede05). The flow differs from run 34's in the
clock tree stage (commit bf57518: macro gates tapped again on the
finished tree, leaf nets of max_length buffers) and in the ECO stage
(commits bce9a12, 27b802d and 29c5ff5: port registers' clock pins
balanced on the extraction in every round, early ones delayed, closing
checks after the last reroute).

1. How the run was made
=======================

Commit 419a5bd was cloned into a new folder with an empty build folder
at 01:54 on the machine's clock, and ``make place JOBS=12
FLOW_THREADS=12`` built synthesis to placement, since no flow change
reaches those stages. Every database up to the detailed placement
equals run 34's byte for byte (``md5sum``), as the flow repeats exactly
at 12 threads. The clone was then fast-forwarded to bf57518 and ``make
signoff JOBS=12 FLOW_THREADS=12 SIGNOFF_ARGS=--record`` started at
02:11 with the clock tree stage.

At 03:57, during detailed routing, the clone was fast-forwarded to
bce9a12, which changes only the ECO stage's script and its parameters
in ``flow/flow.mk``. Since the running make had read the old
``flow/flow.mk``, it was ended when the ECO stage started (04:01) and
started again. That ECO stage was ended at 04:07, after its first
balance had read the final database's port registers from 0.473 ns
before the clock's mean to 0.680 ns after it, and the clone went to
27b802d, which also delays port registers more than 0.4 ns early. The
ECO stage of 27b802d ran to its second round, whose extraction dropped
984 nodes of the balance's new nets (STA-1652), since each was named as
its buffer, and read setup at -1.398 ns before repair. It was ended at
04:33 and the clone went to 29c5ff5, which names those nets apart. From
there ``make handoff JOBS=12 FLOW_THREADS=12`` ran the ECO stage from
its start on the final database of bf57518, to be followed by the GDS
and hand-off views. Commit 4c4a6f2, after 29c5ff5, changes a comment of
the ECO script only. No stage ran on a script of another commit than the one named
for it here, and no ECO stage that was ended left a database behind.

Beside the run ran, at 1 to 3 threads: the trials of the macro tap and
port balance scripts on run 34's databases (section 5), and the
reports named below.

2. Stages
=========

The times are the end times of each stage's results.

=================== ======== ======== =============================================================
Stage               Ended    Minutes  Figures
=================== ======== ======== =============================================================
Synthesis           01:55:58 2.0      50,485 logic cells, 485 clock gates, as run 34
Scan to PDN         01:56:26 0.5
Placement           02:06:56 10.5     equal to run 34's database
Clock tree          02:23:43 12.7     port passes: 392, 81 and 6 port registers beyond 0.30 ns
                                      before each; 7 of 12 macro gates tapped again; setup
                                      +0.302 ns, hold +0.116 / +0.100 ns after its repair
Global route        02:40:27 16.7     overflow 0; setup +0.080 ns, hold +0.123 / +0.100 ns
                                      after its repair
Detailed route      03:58:28 78.0     0 violations after the antenna round (871 diodes)
Final               04:00:59 2.5      setup -0.126 ns, hold +0.056 / -0.105 ns (ECO extraction)
ECO                 07:31    178      from 04:33; setup +0.136 ns, hold +0.140 / +0.056 ns
                                      (its extraction, after its third closing check)
GDS                 --       --       not made: the session ended while the views were built
=================== ======== ======== =============================================================

Setup and hold are the flow's own, at the slow corner for setup and at
the slow and fast corners for hold. The ECO stage of 29c5ff5 started
at 04:33 and repaired, balanced and rerouted as its log shows:

::

   Round 1, before repair: setup slow WNS -0.126 ns TNS -0.126 ns, hold slow 0.056 ns, hold fast -0.105 ns (TNS -0.230 ns)
   Round 1, port clocks: clk mean 5.666 ns over 8931 registers; 876 port registers from -0.473 to +0.680 ns of the mean, 22 later and 334 earlier than 0.30 ns; 10 pins moved, 6 on taps of their own
   Round 1, port clocks: 33 early registers delayed by 16 strings
   ECO round 1: 495 cells added, 41 resized or moved, 21 clock nets of moved pins, 1072 nets to reroute
   Round 2, before repair: setup slow WNS -1.398 ns TNS -6.908 ns, hold slow 0.157 ns, hold fast 0.060 ns (TNS 0.000 ns)
   Round 2, port clocks: clk mean 5.702 ns over 8931 registers; 876 port registers from -0.395 to +0.247 ns of the mean, 0 later and 301 earlier than 0.30 ns; 0 pins moved, 0 on taps of their own
   Round 2, pass 2, legalized: setup slow WNS 0.119 ns TNS 0.000 ns, hold slow 0.157 ns, hold fast 0.100 ns (TNS 0.000 ns)
   ECO round 2: 46 cells added, 8 resized or moved, 0 clock nets of moved pins, 121 nets to reroute
   Electrical check 1, extracted with margin 1.05: setup slow WNS -0.141 ns TNS -0.708 ns, hold slow 0.127 ns, hold fast -0.076 ns (TNS -0.192 ns)
   Electrical check 2: 1 cells added, 1 resized or moved, 0 clock nets of moved pins, 4 nets to reroute
   Closing check 1: setup slow WNS 0.085 ns TNS 0.000 ns, hold slow 0.144 ns, hold fast -0.060 ns (TNS -0.162 ns)
   Closing check 1, port clocks: clk mean 5.695 ns over 8931 registers; 876 port registers from -0.397 to +0.258 ns of the mean, 0 later and 298 earlier than 0.30 ns; 0 pins moved, 0 on taps of their own
   Closing check 1, after repair: setup slow WNS 0.138 ns TNS 0.000 ns, hold slow 0.144 ns, hold fast 0.101 ns (TNS 0.000 ns)
   Closing check 1: 31 cells added, 1 resized or moved, 0 clock nets of moved pins, 64 nets to reroute
   Closing check 2: setup slow WNS 0.136 ns TNS 0.000 ns, hold slow 0.140 ns, hold fast 0.056 ns (TNS 0.000 ns)
   Closing check 2, port clocks: clk mean 5.695 ns over 8931 registers; 876 port registers from -0.397 to +0.257 ns of the mean, 0 later and 301 earlier than 0.30 ns; 0 pins moved, 0 on taps of their own
   Closing check 2: 4 cells added, 0 resized or moved, 0 clock nets of moved pins, 8 nets to reroute

The second closing check met its setup and hold margins, but its
electrical repair buffered one net, as the first had, so it rerouted 8
nets. The third check, on the extraction of that last routing, reports
without repair. Its figures, read off the stage's log at the end of the
stage (about 07:31, after 178 minutes), were setup +0.136 ns at the slow
corner, hold +0.140 ns at the slow corner and +0.056 ns at the fast
corner, and the port registers of clk from -0.397 to +0.257 ns of the
clock's mean of 5.695 ns; the guard renamed no net.

The first round moved 10 clock pins, the inputs of three buffers over
the register file's read-data registers and of one leaf buffer among
them, and delayed 33 early port registers, which took the port
registers from -0.473 to +0.680 ns of the mean to -0.395 to +0.247 ns
on the next extraction. The second round began at -1.398 ns of setup on
that extraction and repaired it to +0.119 ns; its endpoints were not
listed. The stage of 27b802d, with the balance's nets named as their
buffers, had read the same -1.398 ns at the same point, so that figure
does not come from the dropped nodes. The reroutes after the second
round left the closing check's extraction at +0.085 ns of setup and
-0.060 ns of hold at the fast corner, which the first closing check
repaired (31 cells) and rerouted.

3. Clock tree
=============

The leaf-net pass put 643 leaf buffers where run 34's put 641, the two
more on the nets of max_length buffers. The port passes read nearly as
run 34's:

::

   Pass 1: clk registers 8931, mean arrival 5.749 ns; port registers 876, 4.991 to 7.267 ns, mean 5.804 ns, 392 beyond 0.30 ns
   Pass 2: clk registers 8931, mean arrival 5.748 ns; port registers 876, 5.345 to 6.976 ns, mean 5.623 ns, 81 beyond 0.30 ns
   Pass 3: clk registers 8931, mean arrival 5.751 ns; port registers 876, 5.375 to 6.039 ns, mean 5.640 ns, 6 beyond 0.30 ns

The macro step then took each macro's lead on the finished tree and
tapped 7 gates again:

::

   Macro clock g_bank\[10\].u_bank.u_sram.u_macro: lead -0.099 ns over 85 interface and 128 capture registers, gate from 4.652 ns to delaynet_341_clk, target 3.053 ns, estimate 3.046 ns
   Macro clock g_bank\[11\].u_bank.u_sram.u_macro: lead -0.204 ns over 85 interface and 128 capture registers, gate from 4.645 ns to delaynet_978_clk, target 2.940 ns, estimate 2.979 ns

At the end of the tree stage the leads over the interface registers
read 1.312 to 2.221 ns at the slow corner (run 34: -0.127 to 1.652 ns),
with hold at the macro inputs +0.266 ns or more, and the stage's setup
after repair is +0.302 ns (run 34: -0.014 ns).

The new taps load nets of the root tree. A session on the two
databases (placement parasitics, every register of both clocks) reads
the registers' mean arrival 5.638 ns before the macro step and 5.749 ns
after it, and the port registers from -0.182 to +0.401 ns of that mean
before it and from -0.293 to +0.413 ns after it. The step took no
account of the load that a far gate adds to its tap's driver; a tap
behind a buffer of its own would leave the root nets as they were. This
is listed as a weakness of the step in review finding F13.


4. Sign-off and own scripts
===========================

No sign-off run was made on this layout. ``make handoff JOBS=12
FLOW_THREADS=12`` was building the GDS and hand-off views from the ECO
database when the working session ended, which ended the run. The
build folder did not survive onto the machine of the next session, so
the run's databases and logs are lost, and its figures stand only as
recorded here. Run 36 (``36_release_1_4.rst``) repeats the run from a
clean clone at the same flow, and takes it to sign-off.

5. Trials beside the run
========================

* The macro step (``flow/scripts/cts_macro.tcl``) was run on run 34's
  port database before the run: it tapped the same 7 gates as in this
  run, which starts from an equal database.
* The port balance of the ECO stage was run on run 34's ECO database
  with its extraction, and its first round on run 34's final database
  with 3 threads, ended before its reroute. The first showed the moves
  of single registers filling the earliest nets; the balance therefore
  moves the input of the highest buffer or gate whose registers are all
  late. The second stopped with EST-0104 at the first repair after the
  moves, which is why the estimate is made again with the extraction
  read over it after edits outside the repair commands.

6. Not checked
==============

* No sign-off group, own script, hand-off check or own clock report
  ran on this layout, and no GDS was written.
* The endpoints of the -1.398 ns that the second round read before
  repair were not listed.
* The new taps' load on the root tree (review finding F13) was measured
  at the tree stage with placement parasitics only.
* The macro leads and the port registers were not read on the ECO
  database beyond the ECO stage's own lines.
