# vcat_ddc

vcat_ddc is the STS-12 virtual concatenation differential delay compensator
of a TDM grooming chip. It takes the twelve STS-1 timeslots of one line-side
STS-12 from the pointer processor, writes each timeslot's payload into its
own 1024x64 SRAM bank, and reads the members of each of up to six virtually
concatenated groups back in step, so that up to 1.0 ms of differential delay
is removed. LCAS hitless add and remove are supported. The bytes of a group
leave in sequence order on a 64-bit valid/ready stream to the GFP demapper.
The block is one flat level in IHP SG13G2 at 103 MHz, with twelve
RM_IHPSG13_1P_1024x64_c2_bm_bist macros.

![Routed layout of release 1.2 (run 23)](runs/22_route.png)

The picture shows the twelve banks in three columns of four, with their
pins facing the bands between the rows, and the routed standard cells of
release 1.2 before fill. It was drawn from run 22's database; run 23's,
the release run, is identical byte for byte and drew the same picture
(`runs/23_release_1_2.rst`). The root clock gates and their enable
logic sit in the centre band.

**Status: release 1.2, signed off.** Release 1.2 is the views of run 23,
`make signoff FLOW_THREADS=8 JOBS=8` in a clean clone of commit 84fa804
beside the lock, signed at commit 038e4e0 on those views. The flow took
2 h 38 min to the hand-off views at 8 threads and repeated run 22 byte
for byte. At 84fa804 its `make signoff` passed 29 groups, every own
script and the hand-off check, and failed the record group on one
figure, excepted_endpoints (925 against the 935 recorded from release
1.1), which run 22's whole sign-off run had renewed in commit b72c925.
In the clone, checked out at 038e4e0, `make signoff` found every view up
to date, ran the sign-off command, the own scripts (their earlier
outputs removed first) and the hand-off check again, and ended
`SIGNOFF PASS` (30 groups passed, the lock group among them, and the
record group 25 of 25; frozen, rebuilt, levels and faults not
applicable) with every own script passing and `HANDOFF TIMING PASS`
(all 24 figures equal to sign-off to 0.1 ps); `signoff run
signoff/vcat_ddc.toml --release` on the same views and from the same
commit ended `SIGNOFF PASS` under the release bars (30 groups passed,
record 25 of 25). Commits after 84fa804 change records, reports, the
clock report and documents, and no input of a flow stage, so release 1.2
rebuilds from commit 84fa804 with `make signoff` in a clean clone and is
signed with the configuration of 038e4e0.

Release 1.2 recovers clock power on release 1.1's design (section 11.1 of
the specification): the tree builder's 999 buf_16 delay buffers are
rebuilt as strings of delay cells, the 1,678 buffers that drive only
clock pins are sized to their load, every delay string ends 0.45 ns
earlier, and the port step runs three passes. The ECO repairs antennas
after its repair rounds and after its electrical checks rather than
after every reroute, and takes 53 minutes instead of 97 (run 20).

Release 1.1 (run 19, `make signoff` in a clean clone of commit 1381ab5,
signed with the configuration of 870de4a) stays buildable from commit
1381ab5. Release 1.0 (run 15, commit 2a6970d) was not signed off and is
superseded.

One target of release 1.2 is met only as a lower figure with its cause:
the recovery of rst_n into the register file, +0.055 ns against release
1.1's +0.117 ns. Its capture register, u_regs.overrun_count[95], is
clocked 0.47 ns before the clock's mean, near the early edge of the port
registers' 0.5 ns window, and rst_n reaches it through 3.03 ns of reset
buffering (`runs/22_release_candidate.rst`, section 3). Setup of the
data paths, +0.125 ns against release 1.1's +0.136 ns, stays above the
+0.117 ns of the target, and hold, +0.076 ns, is above release 1.1's
+0.038 ns.

## Targets and results

Each figure below names the run that made it. Runs are described in
`runs/index.rst`. Release 1.1's figures are those of the sign-off command
or the own scripts on run 19's ECO views (`make signoff` at commit
7beabb5); release 1.2's those of run 23, `make signoff` in a clean clone
of commit 84fa804, signed at 038e4e0, unless the row says otherwise.
The clock report rows are `make clock-report-signed` (the ECO database
with the ECO stage's extraction; release 1.2's from the script of commit
80a9d10 on run 23's views).

| Target | Limit | Release 1.1 (run 19) | Release 1.2 (run 23) |
|---|---|---|---|
| Full-load standard-cell power, own script | <= 53.3 mW for release 1.2 | 66.68 mW | 50.72 mW (-23.9%) |
| Idle standard-cell power / full load | <= 15% | 11.05% (7.367 mW) | 8.19% (4.156 mW) |
| Quarter-load standard-cell power / full load | <= 45% | 41.32% (27.552 mW) | 40.04% (20.307 mW) |
| Sign-off power, full load (typical) | recorded | 66.43 mW | 50.49 mW |
| Flip-flops behind clock gates | >= 90% | 98.22% (8,950 of 9,112) | 98.22% (8,950 of 9,112) |
| Chip selects of unprovisioned banks, idle and quarter | none | 0 and 0 | 0 and 0 |
| Mean insertion delay of clk, slow / fast (own clock report) | <= 5.0 ns slow (section 11.1) | 5.168 / 2.034 ns, a miss | 4.832 / 1.898 ns |
| Insertion delay of clk by branch, slow / fast (own clock report) | reported | slow only | branch means 4.223 to 5.498 ns slow, 1.687 to 2.160 ns fast; every pin 3.924 to 6.319 ns slow, 1.568 to 2.455 ns fast |
| Setup, signed off | >= 0; release 1.2: >= +0.117 ns, recovery included | +0.136 ns | +0.125 ns (g_bank[6].u_bank.head_pointer to u_xbar_out.out_data[11]) |
| Recovery (rst_n), signed off | >= 0; release 1.2: >= +0.117 ns or listed with its cause | +0.117 ns | +0.055 ns, lower: see the status above |
| Hold and removal, signed off | >= 0; release 1.2: hold >= +0.038 ns | hold +0.038 ns, removal +0.210 ns | hold +0.076 ns, removal +0.212 ns |
| Port skew on clk (port registers within 0.5 ns of the clock's mean) | <= 0.5 ns | 0.417 / 0.259 / 0.210 ns (slow, typical, fast) | 0.414 / 0.239 / 0.205 ns |
| Clock slew at typical | <= 150 ps | 134.8 ps | 136.3 ps |
| Fanout, capacitance, slew | Liberty limits | no pin over | no pin over |
| Global routing overflow | 0 | 0 | 0 |
| Detailed routing | no violation | 0 | 0 |
| Antennas | none over the ratio | 0 nets | 0 nets |
| Static IR drop at full-load power | <= 1.6% | 0.74% VDD (8.91 mV), 0.77% VSS (9.25 mV) | 0.58% VDD (6.97 mV), 0.61% VSS (7.34 mV) |
| DRC, LVS, equivalence | clean | pass (DRC: the kit's main deck) | pass (DRC: the kit's main deck) |
| Throughput (bench_cycles_per_word) | <= 11.5 | 11.354 | 11.354 |
| Testbench runs on the RTL; gate-level runs | all pass | 8 of 8; 16 of 16 | 8 of 8; 16 of 16 |
| Line and branch coverage, mutants | >= 90%; 26 of 30 and 14 of 20 | pass | pass (27 of 30, 18 of 20) |
| Logic cells (buffers and ties excluded) | planned 32,000, ceiling 64,000 | 48,926 | 48,926 (same RTL) |
| Utilization at floorplan (with every cell) | 53% | 53.04% (57.76%) | 53.04% (56.66%) |
| Scan chains | 8, balanced within 10% | 8 chains of 1,139 flops | 8 chains of 1,139 flops |
| Scan shift, four-state reset, netlist BIST | pass | pass (1,299 shift cycles; 84 control bits known; 12 banks in 20,497 cycles, a stuck bit in bank 5 reported) | pass (1,299 shift cycles; 84 control bits known; 12 banks in 20,497 cycles, a stuck bit in bank 5 reported) |
| Hand-off timing against sign-off | within 5 ps | all 24 figures equal to 0.1 ps | all 24 figures equal to 0.1 ps |
| Clock wire (`make clock-layers`) | none on Metal4 over a bank | 793 mm (run 20, the rebuild of release 1.1) | 760 mm, 0 on Metal4 and 0.56 mm on Metal5 over banks |
| Flow, 8 threads | within a session | 2 h 56 min to the ECO views (run 20) | 2 h 32 min to the ECO views, 2 h 38 min to the hand-off views |
| ECO stage | -- | 97 min (run 20) | 53 min |

## Known weaknesses

The following are not caught by any check of the project:

* The AHB slave and register file are released by rst_n (HRESETn)
  without a synchronizer. Their recovery and removal are timed against
  clk from the fabric's 5.3 ns budget (recovery +0.055 ns in run 23),
  but the crossings check takes the raw reset into them on its written
  reason.
* The placement and final stages read the SDC before any parasitics, so
  their port budgets count from a register that may not be sign-off's
  reference. The tree repair, the global-route stage (commit 9064fdc)
  and the ECO stage (commit be4e782) read it again over their
  parasitics.
* The ECO's last electrical check reroutes the nets that it repairs (2
  in run 23), and the antenna rounds after it reroute more. The stage's
  last extraction times them, but no electrical check of the flow
  follows it; sign-off found no pin over a limit.
* Review findings D1 (macro clock taps chosen before the later tree
  edits), D4 (the latency cut also shortens clk_bus's strings; run 24
  takes the fix through global routing, not into this release), D5 (22
  delay strings too short to take the whole cut) and C1, C8, C9 and P3
  stay open in `doc/design_review.rst`, each with its reason.
* Equivalence is proved with scan_en low only. The chains are checked by
  the own scan shift simulation, not by sign-off.
* Two terms of the LCAS sink's new group enable (the completed flag,
  implied by the group being present, and the evaluated flag, never read
  while stale) change no output, so a mutant in either cannot be caught
  (design review P3).
* The testbench's runs took 33.6 to 56.3 s together in the sign-off
  runs on the views of runs 22 and 23 (rtl_simulation_s), depending on
  the machine's load, against the 40 s that sign-off notes for them,
  since the regs run now spans 14 bus frames and the lcas run 81. At gate level the lcas run takes 17
  minutes on the final netlist, so the configuration triples sign-off's
  time-outs (patience = 3).

## Tools

The project needs the installed `signoff` command, which is its sign-off
(`signoff help`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with read_slang, SymbiYosys (`sby`) with Yices, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs rumur
(Debian package `rumur`).

## Test

The test command, which CI runs, is:

    make test

It runs the reference model's tests, the formal proof of the core reset
synchronizer (`make formal`), `signoff run signoff/vcat_ddc.toml
--only lock,design,bench,coverage,mutants`, the chip-select script, the flow through placement with its
checks (unconstrained endpoints, constraints that match nothing, macro
legality, supply connections, and the floorplan and scan targets), and
`signoff run --early` on the placed database. It ends with a line
`ci: N passed, N failed`. Only `SIGNOFF PASS` from a whole run of
`signoff run signoff/vcat_ddc.toml` is a sign-off; the CI steps pass on
`SIGNOFF PARTIAL` or `OPEN`, with every miss listed in `signoff/pending`.

`make model` runs the two Murphi protocol models (outside CI). `make`
builds the hand-off views in `build/handoff/` from a clean checkout: GDS,
LEF, Liberty at the slow and fast corners, the netlist with and without
supply pins, SPEF and stand-alone SDC by mode and corner, and the scan
chain order. `make signoff` then runs `signoff run signoff/vcat_ddc.toml`
and the project's own scripts: scan shift through every chain, the
four-state reset check and the memory BIST on the netlist
(`scripts/netlist/`), power ratios, gated flops, clocked flops by unit
and utilization (`scripts/power/`), the chip selects of unprovisioned
banks (`scripts/selects/`), and `make handoff-check`, which times the
hand-off views alone in plain OpenSTA sessions and compares every WNS
and WHS with the sign-off command's. `make clock-report` and
`make clock-report-signed` report the clock tree of the tree stage and of
the signed database (insertion delay by clock and by branch at the slow
and fast corners, the port registers' spread, and
each macro clock's lead and the hold at its inputs), `make power-breakdown` splits the power by unit,
clock branch and clock cell, `make power-tree` measures the three
workloads on a clock-tree database with wires estimated from placement,
`make branch-paths` lists the timing paths between clock branches and
each branch's insertion delay, `make clock-layers` gives the routed clock
wire by layer, `make input-hold-cells` counts the hold repair cells in
the cones of the ahb_* inputs (`INPUT_PREFIX` for other ports), and `make ir-maps` draws the static IR drop of each rail
from the sign-off run. `make formal` proves the removal cut into the core
reset synchronizer (`flow/formal/`).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | Murphi protocol models and the Python reference model |
| tests/cases/ | directed cases written by the reference model |
| flow/ | constraints by mode, ORFS configuration and the Tcl stages |
| signoff/ | sign-off configuration, locked limits and pending list |
| scripts/ | CI steps, floorplan check and the project's own netlist, power and chip-select scripts |
| doc/ | specification, interface, integration notes and review table |
| runs/ | table of runs and a record of each run that decided something |
