===================================================
Run 10: power by unit and by clock branch
===================================================

Run 10 breaks down the standard-cell power of the three workloads of
the specification (full, quarter and idle load) on the ECO netlist and
SPEF of run 08. Quarter load took 47.94% of full load in run 08, over
its limit of 45%, and the breakdown shows where the power goes and which
enables can be made tighter. It is a measurement only, and no view of
run 08 was rebuilt.

The power runs were repeated first with ``make power-ratios``, with the
netlist, SPEF and database variables pointed at run 08's ECO views, the
testbench of commit f03b8d3 and 4 threads. The netlist simulation, its
SAIF windows and the power report gave run 08's figures to the
microwatt::

    idle: standard cells 8.125 mW (sequential 0.668, combinational 0.023, clock 7.434), macros 0.010 mW, window 499996.8 ns from 255136.1 ns, SAIF on 100.0% of the pins
    quarter: standard cells 35.647 mW (sequential 6.776, combinational 2.209, clock 26.661), macros 0.031 mW, window 499996.8 ns from 3630114.5 ns, SAIF on 100.0% of the pins
    workload: standard cells 74.363 mW (sequential 13.325, combinational 5.956, clock 55.081), macros 0.097 mW, window 499996.8 ns from 3630114.5 ns, SAIF on 100.0% of the pins

``make power-breakdown`` later rebuilt the simulation with the testbench
of commit 35546a2, and its SAIF files gave the same totals and the same
breakdown.

1. Method
=========

``make power-breakdown`` (scripts/power/power_breakdown.tcl) reads the
same netlist, SDC, SPEF and SAIF files as the power runs and takes the
internal, switching and leakage power of every instance from OpenSTA at
the typical corner. The instances add up to the power report's standard
cells in each workload, which the script checks.

The clock network is found by a walk from the clk and clk_bus ports
through buffers, inverters and clock gates to the flip-flops and macros.
Each clock cell belongs to the branch of the root gate above it, or to
the ungated root of its port. The 40 root gates are the clock-gate
wrappers of the RTL, and the other 407 gate cells are fine-grain gates
of synthesis and copies that repair made of them. The switching power of
a clock cell is that of the clock net that it drives. A flip-flop's
clock-pin internal power is found by setting the activity of its other
pins to none and reading its internal power again. It is listed with the
branch and stays in its unit's total.

Every other cell counts with the unit named by the first level of its
name (``u_align``, ``g_bank[4]``) or of its output net. The logic that
synthesis mapped flat and the repair buffers are counted with the unit
of most of their loads, so logic counts with the registers that it
feeds. The byte bus and the OR chain therefore fall to the banks along
them, the likely reason that g_bank[7] draws 0.93 mW at full load
against about 0.34 mW for the others (its cells were not traced one by
one).

2. Power by unit
================

The table below gives each unit's power without the clock network's
cells. The flip-flops' clock-pin power is included, and given again in
the columns headed FF clock.

=============== ========= ========= ========= ========= =========
Unit            Full      FF clock  Quarter   FF clock  Idle
=============== ========= ========= ========= ========= =========
u_bus_fifo      0.882     0.211     0.345     0.098     0.041
u_h4_extract    4.242     0.731     0.935     0.229     0.002
g_bank (12)     4.849     2.610     1.244     0.652     0.004
u_lcas_sink     2.849     1.623     2.081     1.232     0.005
u_align         3.186     0.681     1.925     0.629     0.001
u_reassembly    1.680     1.282     1.603     1.263     0.002
u_xbar_out      0.878     0.069     0.184     0.052     0.005
u_regs          0.056     0.043     0.035     0.027     0.028
u_mbist         0.021     0.015     0.018     0.015     0.018
u_clock_ctrl    0.432     0.341     0.425     0.341     0.423
Synchronizers   0.204     0.156     0.187     0.156     0.161
Clock network   55.082              26.661              7.434
Total           74.363    7.755     35.647    4.693     8.125
=============== ========= ========= ========= ========= =========

Figures are in mW. The clock network carries 74% of full load and 75%
of quarter load, and with the flip-flops' clock pins 85% and 88%.
Logic and data power is 11.5 mW at full load and 4.3 mW at quarter load.

3. Power by clock branch
========================

The branches below hold their clock cells, the clock nets that those
drive, and the clock pins of their flip-flops. The timeslot, bank and
macro rows are the sums of twelve gates each.

=============== ========= ========= =========
Branch          Full      Quarter   Idle
=============== ========= ========= =========
clk root        7.609     7.505     7.470
clk_bus root    0.417     0.417     0.417
Shared          14.512    14.076    0.003
Timeslot (12)   15.683    3.925     0.021
Bank (12)       23.661    4.805     0.022
Macro (12)      0.059     0.029     0.019
Registers       0.159     0.042     0.002
BIST            0.002     0.002     0.002
Bus side        0.741     0.555     0.001
Total           62.842    31.355    7.956
=============== ========= ========= =========

Each open timeslot branch draws 1.3 mW at both loads. Each open bank
branch draws 1.6 mW at quarter load and 2.0 mW on average at full load.
These branches scale with the members. At quarter load the branches are
made up as follows (mW).

============ ===== ======= ===== ======== ===== ===== ===== ======== ======
Branch       Gates Buffers Delay Repeater Leaf  Loads Nets  FF clock Total
============ ===== ======= ===== ======== ===== ===== ===== ======== ======
clk root     0.006 1.882   2.234 0.000    0.203 0.009 2.711 0.460    7.505
clk_bus root 0.000 0.114   0.136 0.000    0.003 0.000 0.087 0.077    0.417
Shared       0.157 5.407   0.983 0.046    0.118 0.477 3.726 3.162    14.076
Timeslot 12  0.060 0.776   1.265 0.184    0.072 0.001 1.326 0.240    3.925
Bank 12      0.110 1.263   0.993 0.186    0.136 0.003 1.462 0.652    4.805
Bus side     0.027 0.230   0.023 0.023    0.012 0.017 0.127 0.097    0.555
============ ===== ======= ===== ======== ===== ===== ===== ======== ======

Buffers are the tree builder's clkbuf cells, Delay its delaybuf cells,
Repeater the clkrep cells, Leaf the clkleaf cells and Loads its dummy
loads. Every tree buffer and delay buffer of run 08 is a buf_16. The
delay buffers alone draw 13.3 mW at full load, 5.6 mW at quarter load
and 2.4 mW at idle. Shared out by the sinks below them, the clk root's
cells and clock pins go mostly to the 94 enable and provisioning
flip-flops of u_clock_ctrl (3.2 of the root's 7.5 mW at idle), the
40 root gates (1.4 mW) and the AHB side of u_regs (1.3 mW).

4. What does not scale at quarter load
======================================

Taken as a fixed part and a part per member, full and quarter load put
22.7 mW of quarter load outside the members, 8.1 mW of it the idle
power. The branches account for this. The two roots (7.9 mW) are most
of the idle power, and the shared branch (14.08 mW) and the bus side
(0.56 mW) make up the 14.6 mW that any provisioning switches on. The
shared gate is open in every cycle of the quarter-load window, as its
enable requires.

Of the shared branch, 12.24 mW is drawn up to the 733 flip-flops that
have no fine-grain gate and the 75 fine-grain gates, their clock pins
included, and the rest by the trees behind those gates. By the unit
that they clock, the shared branch's cells and clock pins come to 5.20
mW for u_reassembly, 4.64 mW for u_lcas_sink, 2.63 mW for u_align, 0.78
mW for u_h4_extract, 0.36 mW for u_xbar_out and 0.48 mW of dummy loads.
The table below counts the shared branch's flip-flops. Those without a
fine-grain gate (Direct) are clocked in every cycle while any timeslot
is provisioned.

=============== ======= =========== =========== ==============
Unit            Direct  Behind a    Clocked at  FF clock at
                        fine gate   quarter     quarter (mW)
=============== ======= =========== =========== ==============
u_reassembly    333     541         634         1.263
u_lcas_sink     233     232         398         1.044
u_align         141     542         493         0.629
u_h4_extract    17      199         188         0.174
u_xbar_out      9       138         80          0.053
=============== ======= =========== =========== ==============

Most of the direct flip-flops hold per-member or per-group state that
is loaded in every cycle whatever the provisioning, so synthesis found
no enable for them. Some registers behind fine-grain gates are no better:
each timeslot's acked_payload and acked_rank in u_lcas_sink are cleared
in every cycle while the timeslot is out of service, which holds their
gate open. Nine such gates of unprovisioned timeslots pass every edge at
quarter load and draw about 0.08 mW each.

5. Tighter enables
==================

A register needs its clock only while its value can reach an output,
which is the observability condition of Behavior-Level Observability
Analysis for Operation Gating in Low-Power Behavioral Synthesis (section
3.1). The conditions below are formed from registered values, so they
can drive a gate a cycle ahead, as section 5.3 of that paper requires.

A flip-flop on the shared tree costs 3.6 uW in its own clock pin (2.66 mW
over 733) and 11.9 uW of the tree (9.58 mW over 808 sinks). The low
estimate below counts the clock pins alone, as if the tree stayed as it
is. The high one counts a proportional share of the tree as well, as if
the tree builder shrank it with its sinks.

================================= ===== ============== ============= ===========
Registers                         Flops Enable         Quarter (mW)  Full (mW)
================================= ===== ============== ============= ===========
Per-member state on the shared    286   member in      0.8 to 3.3    none
clock (member_pair, occupancy,          service
due and apply_request in
u_reassembly, payload,
payload_stage, write_allow,
packet_member, packet_fresh and
crc_error_event in u_lcas_sink,
held_out and counted_last in
u_align, lom_event in
u_h4_extract)
acked_payload and acked_rank      60    cleared only   0.7           none
(behind 12 fine gates)                  on leaving
                                        service
Per-group state (mst_ok,          312   group has a    0.9 to 4.0    0.8 to 3.2
group_count and six-bit flags of        member
u_lcas_sink, group_members and
flags of u_reassembly, sweep
sums of u_align, word_event)
Visit stage of u_align's sweep    76    visited member 0.2 to 0.9    none
(visit registers, lowest_last,          in service
highest_last)
Total                                                  2.6 to 8.9    0.8 to 3.2
================================= ===== ============== ============= ===========

Per-member state can also move under the timeslot gates, where the
member state of u_lcas_sink already stands, so that no gate is added.
Where a register feeds a pipeline of several stages (payload_stage to
payload, for example) its enable must be held for that many edges
after service ends, so that the stages are cleared as the specification
requires of state at rest.

Quarter load is under 45% when its power falls by 2.19 mW more than
0.45 times the fall at full load. A saving at both loads alike must be
3.97 mW. The low estimates give 33.0 against 73.6 mW, 44.8%, and the
high ones 26.7 against 71.1 mW, 37.5%. The low figure is only 0.2
points under the limit, so the target can be claimed only from a power
run on the changed netlist.

The tree cells are the larger part of every branch (9.58 of 12.24 mW at
the shared gate), so the tree stage's buffer choice and its delay
buffers move all three workloads. Commit 2b15b2f changes the tree
builder's buffers since run 08, and the next run's breakdown will show
its effect.

6. What was not checked
=======================

The savings of section 5 are estimates from this breakdown. No RTL was
changed and no power run was made on a netlist with the tighter
enables. The split of the tree into units and the per-sink costs share
each tree cell by the count of sinks below it, not by their wire or pin
capacitance. The flip-flops' clock-pin power is read with the other
pins at a duty of 0.5, which the clock pin's state-dependent tables see.
The power runs take ideal clocks from the SDC, as in run 08, so the
clock pins' slews are those of the SDC and not of the tree. The nets
from the clock ports to their first buffers have no driving cell, so
their switching power is in neither the report's totals nor these.
