==============================================================
vcat_ddc Design Review
==============================================================

1 Findings
==========

The plan was reviewed before design work by working concrete cases
through it and recomputing its budgets. Findings R1 to R16 come from
that review. Findings S1 to S5 come from a second set of cases worked
through the LCAS and clock-gating rules. Findings M1 to M3 are faults
that the protocol models of section 12 of the Specification found in
earlier rules. Every finding has its failing case and a fix now in the
Specification, except R14, which gives the reason for no change.
Severity S is serious (wrong data, a stopped group, a false test result
or a missed target) and M is minor.

The column "Covered by" names the tests and runs that must cover each
finding, by protocol model, testbench run (+test=...) or flow run. The
protocol models have run, and a finding that one of them covers shows
"model passes" with the model's name. Every testbench run passed
under the sign-off command at commit 14ab232, and a finding that only
testbench runs cover shows that. A finding that a flow, power or clock
tree run must cover stays "planned" until such a run has a result.

.. list-table::
   :header-rows: 1
   :widths: 5 4 32 30 15 14

   * - ID
     - Sev
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - S
     - Full load, group of six: a bank write falls in the cycle of a
       round's read. With write priority the read slips and the crossbar
       takes a stale entry. With read priority the write is starved.
     - A write always wins and the read is issued again. The crossbar
       starts a round only when every member's staging head holds it.
     - +test=workload, +test=align_overrun
     - bench run passes at commit 14ab232
   * - R2
     - S
     - Members at 1.6 and 2.0 frames of delay show the same MFI 60% of
       the time, so picking the latest by MFI reads up to 37 unwritten
       words.
     - Full positions. Round W issues only when every counted member has
       written word W.
     - +test=workload, +test=align_overrun
     - bench run passes at commit 14ab232
   * - R3
     - S
     - A member added 0.3 ms later than the group is 151 words behind at
       the boundary, and a third of its bytes come from the previous lap.
     - The read limit counts every locked member whose CTRL is not IDLE,
       from its ADD on.
     - +test=lcas
     - bench run passes at commit 14ab232
   * - R4
     - S
     - Removing SQ 2 from six with two rounds staged switches ranks while
       the earlier round drains, and up to 5 words are wrong.
     - Each round keeps the X and ranks of its read, X in the round
       queue and each rank in its staged entry.
     - +test=lcas with backpressure
     - bench run passes at commit 14ab232
   * - R5
     - S
     - A member goes DNU in a group of four, and the lane formula by
       sequence number misplaces bytes.
     - Lanes by rank among NORM and EOS members. DNU and IDLE drive zero.
     - +test=lcas
     - bench run passes at commit 14ab232
   * - R6
     - S
     - BIST with nothing provisioned sees no macro clock and passes
       falsely. During traffic A_MEN can be high beside an A_BIST_EN
       change.
     - BIST opens every bank gate. Selects are low one cycle either side
       of A_BIST_EN. A start while provisioned is refused.
     - +test=bist
     - bench run passes at commit 14ab232; the planted memory fault on the final netlist is not run yet
   * - R7
     - S
     - LCAS state in the root enables freezes an IDLE member (ADD never
       seen), loses up to 8.4 unread frames at a remove, and freezes lane
       selects mid-round.
     - Timeslot gate on provisioning or BIST. Bank gate held until the
       read passes the removal. Lane selects cleared before the gate
       closes.
     - +test=lcas, +test=regs
     - bench run passes at commit 14ab232
   * - R8
     - S
     - With rst_n through a synchronizer, a write in the first cycle
       after reset completes OKAY with no effect.
     - The AHB slave and register file are released by rst_n directly,
       with recovery and removal timed at the port.
     - +test=reset
     - bench run passes at commit 14ab232
   * - R9
     - S
     - With only timeslot gates about 2,800 of 8,050 flip-flops stay
       clocked at idle, which is 20 to 27% of full load.
     - Shared, register, BIST and bus-side gates. Clocked flip-flops per
       unit and workload are tabulated.
     - power runs
     - planned
   * - R10
     - M
     - Spread in whole frames: at 8.5 frames LOA toggles every 62.5 us or
       never rises, and at exactly 8 it pulses.
     - Full positions, and LOA above 6048 bytes held for a whole frame.
     - +test=align_overrun
     - bench run passes at commit 14ab232
   * - R11
     - M
     - out_ready held low for over 1.1 ms overwrites the ring with no
       alarm.
     - Overrun when the most advanced member is 960 words ahead of the
       read, with alarm, counter and a jump to the read limit.
     - +test=align_overrun
     - bench run passes at commit 14ab232
   * - R12
     - M
     - Macro input hold taken from the best-case entry leaves about 3,400
       pins 0.3 ns short with a 0.6 ns clock lead.
     - Macro clock taken unbalanced from its gate with a 1.5 ns lead, and
       3,400 delay cells budgeted.
     - CTS run
     - met at the macro inputs, with the cell count open. With the
       macro gates tapped off the root, the macro clocks lead their
       registers by 1.71 to 2.68 ns at the slow corner and 0.70 to
       1.05 ns at the fast corner (run 04), and by 1.43 to 2.41 ns at
       the slow corner in run 08. Sign-off's timing group of run 08
       finds the worst hold slack over the 2,616 macro input pins at
       +0.187 ns at the slow corner and +0.109 ns at the fast corner.
       No run counts the delay cells at macro inputs against the 3,400
       budgeted
   * - R13
     - M
     - The floorplan closed only without a macro halo. With 40 um the
       channels reach 95 to 100% density.
     - 10 um halo, channels at about 57%.
     - CI floorplan check
     - CI floorplan check passes (10 um keep-out); the gutters overflowed at
       global route in run 02, and run 04 routed globally with 2 overflows
       after the gutters were kept free of cells
   * - R14
     - M
     - The 64,000-cell ceiling lets the size check pass 96,000 cells,
       three times the estimate.
     - No change, because synthesis settings move the count by half. The
       size stays about 32,000 instances through STAGE_DEPTH.
     - first synthesis record in runs/
     - closed at the RTL freeze: 48,785 logic cells (run 04), and the
       specification's planned size is corrected to that count
   * - R15
     - M
     - The throughput bound of 11.5 differs from 11 with no reason.
     - 11.35 derived from line rate and the bound explained. One word per
       cycle within a round is checked.
     - +test=workload
     - bench run passes at commit 14ab232
   * - R16
     - M
     - The clock was run over the macros on Metal5, which is horizontal,
       while every route from the centre band to a channel is vertical.
     - Clock and vertical routes in the gutters and side bands.
     - CTS run
     - open in part. From run 04 on the gutters are kept free of cells,
       and global routing left 2 overflows (run 04), none after repair
       (runs 05 and 06) and none at all (runs 07 and 08). Detailed
       routing ended with no violation in runs 05 to 08. The picture of
       run 07 shows the clock cells and their cones in the centre band.
       No run reports on which layers and through which regions the
       vertical clock routes run, so keeping them in the gutters and
       side bands is not checked
   * - S1
     - S
     - A removed member that is the latest leaves the read limit too
       early.
     - It stays counted until the read reaches the removal's boundary.
     - +test=lcas
     - bench run passes at commit 14ab232
   * - S2
     - S
     - A failed member stays in X.
     - LOM makes it DNU for rank and X.
     - +test=lcas
     - bench run passes at commit 14ab232
   * - S3
     - S
     - A member added with too much delay stops a working group.
     - The delay check holds it out with MST FAIL.
     - +test=lcas
     - bench run passes at commit 14ab232
   * - S4
     - S
     - A bank clock stops while its last rounds are staged.
     - The gate is held until the rounds drain, and staging is empty
       before the clock stops.
     - +test=lcas with backpressure, +test=quarter
     - removal: bench run passes at commit 14ab232. Unprovisioning with
       rounds staged: +test=quarter passes, with two and then three rounds
       of the old X leaving before X drops
   * - S5
     - S
     - The change boundary read as MFI1 = 0 is 8 frames late.
     - The boundary is MFI1 = 8 after the CRC in MFI1 = 6 and 7.
     - reference model, +test=lcas
     - bench run passes at commit 14ab232
   * - M1
     - S
     - Overrun measured from the lowest counted member. With out_ready
       held low, the most advanced member overwrites words of the ring
       before the lowest is 960 words ahead of the read, and those words
       are read with no alarm.
     - Overrun measured from the highest counted write position.
     - change pipeline model, +test=align_overrun
     - model passes (change pipeline); bench run passes at commit 14ab232
   * - M2
     - S
     - A joining member 1.1 ms ahead of the counted members is not held
       out, because only a member behind is held, and the group loses
       alignment.
     - A joining or relocking member more than 6048 bytes ahead of or
       behind the counted members is held out, with MST FAIL.
     - change pipeline model, +test=lcas
     - model passes (change pipeline); bench run passes at commit 14ab232
   * - M3
     - M
     - An add and a remove meet and the packet that renumbers the members
       is lost. RS-Ack toggles on every change of X or ranks, so it
       acknowledges half of the change.
     - RS-Ack toggles only after a multiframe in which every member had
       a good packet, and only when X or the ranks differ from those of
       the last toggle. The far-end source starts no remove while an
       RS-Ack is outstanding.
     - member protocol model, +test=lcas
     - model passes (member protocol); bench run passes at commit 14ab232

2 Open Point
============

One point could not be shown as a fault. The testbench needs about 30 ms
of traffic (5.9 million clk cycles) within the 40 s that all runs may
take together, and mutant runs repeat the testbench. The first testbench
that lands reports its run times and that of the mutant run.
