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

2 Clock distribution review
===========================

Section 11.1 of the Specification, in its form at commit 027e668, was
reviewed against the requirements and sections 1.2, 7, 8, 10 and 11 of
the Specification, together with the clock tree section of
``flow/config.mk`` and the scripts ``clock_cells.tcl``, ``cts.tcl``,
``cts_ports.tcl``, ``cts_repair.tcl`` and ``report_clock_tree.tcl``.
The figures come from the records of runs 07 to 11 and from the log of
the global placement stage of run 12. The budgets were recomputed and
concrete cases were worked through: the insertion-delay derivation, the
enable check at a root gate and at a macro gate, the macro clock lead,
port registers on the ungated root and on the shared branch at both
corners, hold at the AHB inputs, and the clock power that the ratio
targets leave to each workload. No flow was run for this review.
Severity is as in section 1. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 4 32 30 15 14

   * - ID
     - Sev
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - C1
     - S
     - The insertion-delay budget counts only the derate cost (0.1 ns per
       ns of unshared clock path, 0.35 ns at 5.0 ns) and no skew between
       branches. Run 08's worst setup path runs from ts_active[8] on the
       ungated root (clocked at 6.11 ns) to u_align.visit_eligible on the
       shared branch (4.61 ns) and loses 1.5 ns to skew, four times the
       derate allowance. Run 07's ECO stopped at -0.520 ns on the enable
       of a fine-grain gate clocked at 4.26 ns from group_reading[3] at
       4.98 ns. A tree that meets 5.0 ns can therefore still miss setup.
     - Section 11.1 gives a limit on the spread of the branch means at
       the slow corner, and on how far a gate's clock may lead its
       enable's launch, and derives the insertion delay from the derate
       and skew allowances together.
     - branch table of report_clock_tree.tcl at the tree stage and on
       extracted parasitics, sign-off slack (setup, gating)
     - open
   * - C2
     - M
     - The record of run 11 holds no 5.35 or 2.15 ns figure. Its port
       registers average 5.40 ns with the platform's wire values, and
       5.86 ns (slow) and 2.29 ns (fast) with the fitted values that
       every stage now sources. At 5.86 ns the derate cost is
       0.1 x (5.86 - 1.5) = 0.44 ns against 0.35 ns, so the budget is
       missed, which the text does not say. 5.0 ns scaled by
       2.15 / 5.35 is 2.0 ns, not 2.1 ns. report_clock_tree.tcl reads
       derated arrivals (late at slow, early at fast) where the budget
       is an underated delay.
     - Quote a recorded figure with its run and wire values, compare it
       underated with the budget, and state the miss or derive the
       budget again.
     - report_clock_tree.tcl on the next tree stage, all registers by
       corner
     - figures recorded in run 11 and the miss
       stated in section 11.1; the budget is
       not derived again
   * - C3
     - S
     - Routing widened the port register spread by about 0.9 ns (run 08,
       0.48 ns at the tree, 1.37 ns at sign-off), so the 0.3 ns target at
       the tree stage leads to about 1.2 ns against the 0.5 ns limit. On
       H's tree the port step reached only 0.413 ns at the slow corner
       (0.223 ns fast) and cost 0.35 ns of setup (-2.591 to -2.938 ns).
       Before the step the u_regs registers on the ungated root stood at
       6.31 to 6.51 ns and the u_xbar_out registers on the shared branch
       at 5.38 to 5.52 ns, 1.1 ns apart at the slow corner, with 0.45 ns
       between all port registers at the fast corner (2.20 to 2.65 ns).
     - Correct the spread after routing, with the port step or its
       equivalent run on extracted parasitics in the ECO stage, and set
       the tree-stage target from a measured widening. The port
       registers of clk stand on branches of one make (depth and wire
       share), so that routing moves them together.
     - sign-off clocks check (port skew, slow and fast) on the ECO
       database, report_clock_tree.tcl on the extracted SPEF
     - met in run 19 without a step after routing. Part of the widening
       measured up to run 15 was the offset between the port registers'
       own mean, which the flow measured against, and the clock's mean
       over every register, which sign-off measures against (0.40 ns in
       run 15). Measured against the clock's mean, routing moved the
       largest distance from 0.368 to 0.438 ns (own report), and
       sign-off read 0.417, 0.259 and 0.210 ns at the slow, typical and
       fast corners
   * - C4
     - M
     - Sections 8.2 and 11.1 put the enable flip-flops on the gates'
       early clock. In the flow they are leaves of the ungated root
       behind the builder's string of buf_16 delay buffers (3.36 ns in
       run 07), and the flip-flops of u_clock_ctrl are clocked at about
       6.1 ns (ts_active[8] at 6.11 ns in run 08) against about 1.5 ns at
       the gates. The enable check still holds, with about
       9.708 + 1.5 - 0.3 - 6.11 - 0.45 = 4.3 ns before the latch setup
       and derates, but the margin is about 4.6 ns less than the text
       implies.
     - Section 11.1 states the clock of the enable flip-flops and the
       margin of the enable check that follows from it.
     - sign-off slack (gating) at slow and fast
     - text corrected in section 11.1; the
       enable flip-flops stay on the ungated
       root
   * - C5
     - S
     - Building the ungated root without delay strings, which section
       11.1 leaves open, fails two checks. The macro gates take the same
       bank_enable as the bank gates but are tapped 1.6 to 2.6 ns later
       (clock at 3.1 to 4.1 ns from run 08's leads of 1.43 to 2.41 ns).
       With the enable flip-flop clocked at about 1.8 ns, bank_enable
       reaches a macro gate at about 1.8 + 0.45 + 0.6 = 2.9 ns, a
       gating hold miss of 0.2 to 1.2 ns at the slow corner, and the
       macro gets its first and last edge one cycle before its bank
       logic. The AHB
       registers on the ungated root would be clocked at about 2.5 ns
       against 5.4 to 5.5 ns for u_xbar_out, about 3 ns apart against
       the 0.5 ns limit, which strings of buf_2 at 0.12 ns a stage do not
       close.
     - Before the ungated root is changed, each macro gate gets an
       enable register of its own beside it, clocked from its tap, and
       the AHB interface registers get a clock net of their own at the
       gated latency. Otherwise the delay strings stay and their power
       is counted in C6.
     - sign-off slack (gating hold) on the macro gates and clocks check,
       on a tree run with the ungated root changed
     - open
   * - C6
     - S
     - The structure of section 11.1 does not reach the quarter-load
       target. H cuts the clock power of every gate alike (42.9 to
       33.1 mW with every gate open, 23% less), which gives
       (0.77 x 26.66 + 8.99) / (0.77 x 55.08 + 19.28) = 47.8% at quarter
       load, against 45%. A cut of the fixed part alone must be about
       4.0 mW (run 10, 3.97 mW), and removing every delay buffer of the
       two roots and the shared branch saves only 3.35 mW at quarter
       load (run 10). The 22.0 mW given as the fixed part includes 3.7 mW
       of flip-flop clock pins, which the inequality counts as logic, so
       the fixed clock power on its own basis is 18.3 mW.
     - Section 11.1 names the cuts of the fixed part with their expected
       power (tighter enables and per-member state under the timeslot
       gates, as in run 10, and the delay strings of the roots) and the
       ratio that follows, with clock and logic power on one basis.
     - make power-ratios and the power breakdown on a netlist with the
       changed enables and tree
     - open
   * - C7
     - S
     - Section 11.1 says that the tree builder balances the branches
       itself. cts.tcl adds the gate chains (103 buffers on H's tree)
       and the leaf buffers after clock_tree_synthesis, and nothing
       balances again except the port step. A chain has one buf_16 per
       300 um from the gate to the centre of its first-level buffers, at
       0.1 to 0.12 ns each at the slow corner, so a gate 1,500 um from
       its loads gains about 0.7 ns more than one beside them. The
       chains go on every clock gate with a load beyond 150 um,
       fine-grain gates included. The ungated registers, which get no
       chain, come out the latest (run 08, ts_active[8] at 6.11 ns
       against a port register mean of 5.79 ns, and run 11, u_regs at
       6.31 to 6.51 ns against 5.86 ns).
     - Insert the chains before the builder balances, or balance the
       branch means again after the chains and leaf buffers, and state
       in section 11.1 which step sets the balance.
     - branch table of report_clock_tree.tcl before and after the
       chain step
     - open
   * - C8
     - M
     - Hold at the AHB inputs has no budget. The minimum input delay is
       0 ns from the mean arrival. A port register 0.36 ns after the mean
       at the fast corner (run 11, H, before the port step, with u_regs
       the latest group at the slow corner) needs about 0.45 ns of input
       path, and pin to D in the north band is estimated at 0.1 to
       0.2 ns. The delay cells that
       hold repair adds cost about 2.5 times as much at the slow corner
       (5.35 / 2.15), about 0.6 to 0.9 ns of the 4.11 ns inside, and up
       to 1.4 ns with a register at the 0.5 ns limit.
     - Section 11.4 gives the hold budget of the inputs, and the port
       step also holds the AHB input registers at or before the mean at
       the fast corner, which it does not measure now.
     - sign-off hold at the fast corner on ahb_* paths, count of delay
       cells on the AHB inputs
     - open
   * - C9
     - M
     - The hold margins of section 11.2 leave out the 5% derates. At the
       slow corner they take about 0.31 ns (on 3.85 ns of register clock
       and 2.35 ns of macro clock beyond the shared 1.5 ns) of the
       0.79 ns. A lead of 1.5 ns at the slow corner is about 0.6 ns at
       the fast corner (run 04, 0.70 against 1.71 ns), not 0.7 ns.
       After about 0.12 ns of derates it exceeds 0.42 + 0.05 ns by about
       0.01 ns, so the margin rests on clock to Q. Sign-off read +0.187
       and +0.109 ns in run 08. No run records
       the leads on H's tree, and cts.tcl hangs a macro gate on the clk
       port net when no tap lies within 0.5 ns, an unbuffered wire from
       the north edge.
     - Section 11.2 gives the margins with derates and the lead at the
       fast corner. cts.tcl stops when no tap is found, and the tree
       report lists the leads at both corners.
     - log of the next tree stage, sign-off hold at the macro inputs
     - open
   * - C10
     - M
     - Section 11.1 expects the vertical clock routes on Metal2 and
       Metal4 in the gutters and bands, but only the layer range is set
       (Metal1 to Metal5 for the clock in global_route.tcl). Metal4
       crosses the banks between their strips (section 10.3) and the
       global router counts it as capacity, so nothing keeps the clock
       in the gutters, which was the fix of R16.
     - Give the clock its layers or regions in the routing scripts, or
       state in section 11.1 that it may cross the banks on Metal4.
     - report of clock routes by layer and region on the routed
       database
     - open
   * - C11
     - M
     - Section 11.1 places the root at about (1706, 1105) um in the core.
       Run 08 and the global placement of run 12 log the root gates at
       (1732.1, 1162.4) um on the die, which is (1706.6, 1135.9) um in
       the core. The 1105 um is the middle of the planned band of
       section 10.2. The root block has the 36 um pitch across only, and
       two cell rows (7.56 um) between its rows. The text also says
       that only the root trunk toggles at idle, while the clk root
       draws 7.47 mW at idle and the delay buffers 2.4 mW (run 10).
     - Correct the figures and the idle statement in section 11.1.
     - run 12 placement log
     - fixed in the text of section 11.1

3 Power enable review
=====================

The per-member and per-group enables that commit b8cc20a added behind
the shared gate, as section 8.2 of the Specification lists them, were
reviewed against the requirements, sections 1.2, 4 to 6, 8.2, 8.3 and
10.4 of the Specification, and sections 3.1, 5.1 and 5.3 of
Behavior-Level Observability Analysis for Operation Gating in Low-Power
Behavioral Synthesis. Concrete cases were worked through the RTL of
ddc_lcas_sink, ddc_reassembly, ddc_align, ddc_h4_extract, ddc_xbar_out
and vcat_ddc. They were a member removed by LCAS or unprovisioned with
its words in the staging pipe, a group provisioned with other members in
the cycle after its last member left, a timeslot moved between groups
with the one-cycle drop of ts_service, a BIST start with and without
provisioning, the acknowledgement registers leaving and entering service
in consecutive cycles, and rst_n or rst_bus_n in the middle of each.
Every enable is true whenever its register would change, except for
member_pair, group_differs and the visit stage of ddc_align, and each of
these is read only under a condition that loads it in the same cycle.
Every per-member and per-group enable takes ts_service, so the one-cycle
drop of a moved timeslot clears and reloads its registers as a removal
followed by a new provisioning would. No enable can therefore change a
value at a port, and no finding has severity S. As a check,
ddc_lcas_sink, ddc_reassembly and ddc_align were simulated beside their
form before the commit on the same random inputs (provisioning and group
changes, packets, losses of multiframe and resets). Three seeds of
2,000,000 cycles gave no difference at any output, while removing the
payload, group count, mst_ok or occupancy term from an enable gave one
within 2,400 cycles. That simulation is not part of the testbench. The
enable lists of section 8.2 and the counts of sections 8.3 and 10.4 (39
fine-grain gates over 539 flip-flops, 194 left without one) agree with
the RTL, except as P4 notes. The testbench runs pass under the sign-off
command at commit b8cc20a (12 of 12, 11.354 cycles per word). No flow
was run. Severity is as in section 1, and the findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 4 32 30 15 14

   * - ID
     - Sev
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - P1
     - M
     - The quarter-load ratio of 37.16% in section 10.4 is taken on the
       synthesized netlist without a clock tree, and idle falls from
       5.19% to 4.83% only because full load rises. Added to run 08's
       routed figures (run 10), the change's own deltas of -1.00 mW at
       quarter load and +1.38 mW at full load give 34.65 against
       75.74 mW, or 45.7%. Run 10 asks for a quarter-load fall of
       2.19 mW more than 0.45 times the full-load fall, and the change
       gives 1.62 mW. The target therefore rests on the clock tree
       shrinking behind the new gates, which no run has measured.
     - Section 10.4 states that the change alone is not shown to reach
       45% on the basis of run 08. quarter_power_ratio stays pending
       until a routed power run of this RTL.
     - make power-ratios on a routed database of commit b8cc20a or
       later
     - open
   * - P2
     - M
     - The visit stage of ddc_align (71 flip-flops) gets one fine-grain
       gate whose enable is ts_service[sweep]. That is the launch and
       the 12:1 select of run 08's worst setup path (ts_active[8],
       clocked at 6.11 ns on the ungated root, to u_align.visit_eligible
       at 4.61 ns, -2.168 ns). The gate's clock pin leads the flip-flops
       that it clocks, so its gating check is tighter than that path,
       which already fails.
     - Time the gating checks of the new gates in the next layout run.
       If the ddc_align gate fails, take its enable from a register on
       the shared branch and qualify visit_active and visit_eligible
       with the same register, or remove this enable.
     - sign-off slack (setup and gating) at the slow corner
     - open
   * - P3
     - M
     - Two terms of the group enable of ddc_lcas_sink change no output.
       group_complete is 0 only when group_present is 1 (both load in
       the same cycles), except after reset, when neither is read before
       both load again. Without its term, evaluated can be left at 1
       only while group_present is 0, and it clears at the edge at which
       group_present can first rise again, so the stale value is never
       read. With either term removed, the simulation of the
       introduction showed no difference in 2,000,000 cycles, so mutants
       in these terms cannot be killed. The commit reports three new
       survivors in this enable (26, 91 and 106), which were not
       matched to terms here.
     - Reset group_complete to 1, its value at rest, and drop its term.
       Record a mutant in the evaluated term as equivalent, with the
       reason above.
     - mutant run of the sign-off command
     - open
   * - P4
     - M
     - The table of section 8.2 gives the enable of member_pair, due,
       apply_request and occupancy as the member in service, a change
       pending or due, staging entries held or the member issued. The
       RTL also holds it while apply_request is set, which keeps the
       request's one-cycle pulse clearing after due falls.
     - Add a set apply request to the enable in the table.
     - review of section 8.2
     - fixed in the table of section 8.2

4 Open Point
============

One point could not be shown as a fault. The testbench needs about 30 ms
of traffic (5.9 million clk cycles) within the 40 s that all runs may
take together, and mutant runs repeat the testbench. The first testbench
that lands reports its run times and that of the mutant run.
