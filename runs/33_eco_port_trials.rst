=============================================
Run 33: port registers moved in the ECO stage
=============================================

Run 31's ECO database left the port registers of clk up to 0.549 ns
from the clock's mean at the slow corner, over the 0.5 ns of sign-off's
clocks check. Run 33 tries a correction in the ECO stage, on the
extraction, before the release run of release 1.4 reaches its ECO
stage. It is a trial on run 31's final database and is in no release.

1. Cause
========

``report_clock_tree.tcl``'s register list, extended by a diagnostic
script that prints each port register's arrival and clock chain, was
run on run 31's tree database (placement parasitics) and on its ECO
database (the ECO's extraction). Against the clock's mean at each, the
port registers moved by -0.20 to +0.27 ns between the two. The 48 that
moved most, by +0.235 to +0.272 ns, are the register file's timeslot
group and enable registers, four to a fine-grain gate. Each gate is fed
by a leaf buffer whose input wire is about 390 um long and drives a
buf_16 and two buf_4 for its four registers. The leaf buffer's stage
reads 0.25 ns with placement parasitics and 0.567 ns on the extraction:

::

   tree   u_regs.cfg_ts_group[0] 5.616 ns (+0.312) < buf_4 5.615 < buf_16 5.461 < slgcp_1 5.275 < leaf buf_4 4.979 < buf_16 4.729
   ECO    u_regs.cfg_ts_group[0] 5.204 ns (+0.549) < buf_4 5.203 < buf_16 5.051 < slgcp_1 4.871 < leaf buf_4 4.580 < buf_16 4.013

Run 31's final database reads 0.553 ns on the same report, so the ECO's
repairs do not move the window.

2. Trials
=========

The ECO stage (``flow/scripts/eco.tcl``) was run on run 31's final
database with one repair round and no check or antenna round. Its first
round moved the clock pin of each port register more than 0.4 ns late
to an earlier net of its own gated branch, a tree buffer within 300 um
or the fine-grain gate's own output within 90 um while under five
loads, removed the buffers left without a load, and delayed registers
more than 0.4 ns early by buf_2 strings (commit 381c31d).

=================================== ============== ===================
Figure                              Moves          Moves with a guard
=================================== ============== ===================
Threads                             4              5
Late registers moved, left          48, 0          9, 39
Buffers removed                     36             1
Port registers after the reroute    4.282 to 4.965 4.282 to 5.230 ns
                                    ns
Clock's mean, deviation             4.651, 0.370   4.653, 0.577 ns
                                    ns
Setup after one round               -0.413 ns      -0.776 ns
Reroute of the round                25.9 minutes   28.6 minutes
=================================== ============== ===================

The first trial met the window, but the fine-grain gates then drove up
to four registers 81 um away. A timing session with the typical library
alone on its database and extraction read a slew of 0.181 ns at their
clock pins (0.297 ns at the slow corner), over the 150 ps of the clocks
check, where run 31's own database reads 0.036 ns. The guard of the
second trial put the farthest register back while the gate's net read
over 0.2 ns at the slow corner with placement parasitics. It kept 9
moves only, and the registers left below the branch's buffers came
later than before, so the window widened to 0.577 ns.

Neither trial is taken into the flow. Commit 37b7ea0 reverts the step,
and the release run of release 1.4 keeps the ECO stage as it was. A
correction must take the registers of such a gate together, for
example by taking out the buf_16 so that the gate drives the two buf_4,
or by moving the leaf buffer nearer its driver at the tree stage.

3. Not checked
==============

* The trials ran one repair round, so their setup is not the stage's
  result, and no sign-off group or own script ran on them.
* Hold and electrical limits were read only from the flow's own lines
  and the typical slew session above.
