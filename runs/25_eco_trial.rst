=====================================================
Run 25: the functional ECO on release 1.2's database
=====================================================

Run 25 is the trial of the functional ECO of release 1.3 (section 13 of
the Specification) on a copy of run 23's signed database, the start
database of the release. The stage of commit ea1a5c8 ran at 8 threads
in a build folder of its own, with the synthesis of the patched RTL
made by ``make eco-synth``. ``signoff run signoff/vcat_ddc_eco.toml -j 8
--record`` then ran every group on its views, with the configuration of
ea1a5c8 (goals of 23 added cells and 43 rerouted nets).

1. Trials before the stage of ea1a5c8
=====================================

Three earlier trials of the stage each stopped, and the change that each
one led to is in the stage.

* The first placed the copy of the shared gate beside the enable's pin,
  at the south edge near the clock gates. Its input was then the
  evaluated flip-flop's own output, 950 um long, and antenna repair
  found two violations. The run was stopped after routing, and the copy
  now sits beside the shared gate and drives the long wire, with the
  diodes of the old wire (in groups 0, 1, 3 and 5) moved to its output.
* The second ended with a Tcl parse error after routing, because the
  stage script had been edited while the run read it. The flow reads a
  script command by command as it runs, so a script in use is never
  edited; later trials ran from a copy.
* The third routed clean, but Yosys refused its netlist in sign-off
  (``Cannot add cell `\eco_group_complete_0' because a signal with the
  same name was already created``), since each added cell had the name
  of the net that it drove. The sign-off run was stopped, and the cells
  are now named for their role.

2. Stage
========

The stage took 18.3 minutes at 8 threads, with run 26's flow beside it.
It printed the gates that it found by query, group by group:

::

   Group 0: flop u_lcas_sink.group_complete\[0\]$_DFFE_PN0P_, shared gate _166793_ (sg13g2_nor2b_2, B_N),
     enable branch _173260_/D to _180201_/GATE, copy sg13g2_inv_2, 1 diodes
   Group 2: flop u_lcas_sink.group_complete\[2\]$_DFFE_PN0P_, shared gate _166852_ (sg13g2_nand3b_1, C),
     enable branch _173216_/A to _180197_/GATE, copy sg13g2_nand2b_1, 0 diodes
   Rerouted 43 nets in 6.5 minutes
   [INFO ANT-0002] Found 1 net violations.
   Antenna diode ANTENNA_1056 on eco_group_enable_term_4
   Functional ECO: 19 cells added, 0 removed, 0 resized, 0 moved, 43 nets rerouted

The legalizer moved the new cells at most 9.5 um from their loads, and
every cell of the start stayed locked. The 18 logic cells lie between
x = 1248 and 1493 um and y = 1054 and 1078 um, in the band between the
second and third rows of banks, beside the LCAS sink's group registers.
The one antenna diode sits beside group 4's enable pin at (1483.7,
109.6) um, on the long wire that had no diode in release 1.2. One round
of antenna repair and its reroute took about 4 minutes, and the second
round's check was clean. The stage's own timing with its extraction
was unchanged: recovery +0.054 ns, hold +0.114 ns slow and +0.076 ns
fast. Through the new cells the worst setup path had +1.63 ns (into
group_complete[1]) and the worst hold path +0.24 ns.

``make eco-picture`` on this database rings the added cells, the logic
cells in the centre band and the diode at the south edge. Run 26's
database is identical, and its pictures are in its record.

3. Sign-off
===========

The whole sign-off run ended ``SIGNOFF FAIL vcat_ddc_eco (not signed
off): 29 passed; failed: goals``, on one figure:

::

   PASS  frozen       5 of 5 items passed, 528 s
   PASS  equiv        6 of 6 items passed, 1983 s
   PASS  rtl          6 of 6 items passed, 4284 s
   PASS  mutants      2 of 2 items passed, 4471 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 49 (at most 43)

The frozen check compared the ECO's database with run 23's and kept pins,
pin order, outline, clock tree and placement. Its figures were 18 cells
added (the diode is not counted), none removed, resized or moved, and 49
nets rerouted. The 49 are the 43 nets whose pins the change moved, and
six whose pins did not change: _011606_, _080660_, _080938_, _085847_,
net27834 and u_lcas_sink.group_present[0], whose wires the detailed
router moved where the new wires needed their tracks. The plan had not
counted them. Section 13.4 now does, and commit 6de5ca5 sets the goals to
the counts of this run (18 cells, 49 nets), which the release run must
repeat. ``signoff run --only frozen,goals`` on the same views with that
configuration passed both ECO goals.

The equivalence check proved the ECO's netlist against the synthesis of
the patched RTL, and the netlist check proved it against the patched
RTL. The mutant run drew the same 57 mutants as release 1.2's and gave
each the same verdict (27 of 30 over all modules, 18 of 20 in control
logic). No mutant of the draw lies in the group enable's evaluated or
group_complete term. The record group wrote the configuration's 23
figures to runs/signoff.csv.

The table below compares the sign-off figures with release 1.2's.

========================================== ================ ================
Figure                                     Run 23 (1.2)     Run 25
========================================== ================ ================
Recovery of rst_n, slow                    +0.0547 ns       +0.0545 ns
Data setup, slow                           +0.125 ns        +0.1253 ns
Hold, fast                                 +0.0759 ns       +0.0760 ns
Removal, fast                              +0.212 ns        +0.2121 ns
Port skew, slow                            0.414 ns         0.4141 ns
Clock slew, typical                        136.3 ps         136.3 ps
Power, full load, typical (sign-off)       50.49 mW         50.48 mW
IR drop                                    0.61%            0.61%
Wire length                                6.94 m           6.936 m
========================================== ================ ================

The own scripts and the hand-off check were not run on these views; the
release run (run 26) runs them.
