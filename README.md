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

![Routed layout of run 19](runs/19_route.png)

The picture shows the twelve banks in three columns of four, with their
pins facing the bands between the rows, and the routed standard cells of
run 19 before fill (`runs/19_clean_checkout_signoff.rst`). The root
clock gates and their enable logic sit in the centre band.

**Status: release 1.1, signed off.** Release 1.1 is the views of run 19,
`make signoff` in a clean clone of commit 1381ab5 with 8 flow threads,
signed at commit 870de4a on those views: `make signoff` ended
`SIGNOFF PASS` (29 groups passed; lock, frozen, rebuilt, levels and
faults not applicable) with every own script passing and the hand-off
timing check equal to sign-off in all 24 figures, and `signoff run
signoff/vcat_ddc.toml --release` on the same views ended `SIGNOFF PASS`
under the release bars.
Commits 7beabb5 and 870de4a add to 1381ab5 only figures in
`runs/signoff.csv`, renewed by `--record` runs of the slack, clocks,
electrical and exceptions groups on run 19's views, and the emptied
`signoff/pending`. They change no input of a flow stage, so `make` found
every view up to date and rebuilt nothing. No clean clone of 870de4a has
been built from scratch; run 19 rebuilt run 15's placement and tree
databases byte for byte, so the stages repeat at a pinned thread count.
Release 1.0 (run 15, commit 2a6970d, signed with 36b47c6) was not signed
off and is superseded.

On the way: run 19's own sign-off at 1381ab5 was stopped in its first
minutes, since the ECO's last extraction read setup 0.219 ns from the
recorded figure, beyond the record check's 0.194 ns. `make signoff` at
7beabb5 then passed 28 groups and failed the record group on one figure,
the shift-mode excepted endpoints (935 against 931: two more antenna
diode inputs under the exceptions of the functional inputs), which
870de4a renewed. Open, with no sign-off check on it: the mean insertion
delay of clk, 5.17 ns at the slow corner against the 5.0 ns budget of
section 11.1 of the specification. DRC runs the kit's main deck only.

## Release 1.2 in progress

Release 1.2 recovers clock power on the released design (section 11.1 of
the specification): the tree builder's 999 buf_16 delay buffers are
rebuilt as strings of delay cells, the 1,678 buffers that drive only clock
pins are sized to their load, every delay string ends 0.45 ns earlier,
and the port step runs three passes. Commit 52e76d8 holds that flow, and
run 22 is `make signoff` from a clean clone of it
(`runs/22_release_candidate.rst`). The figures below are run 22's beside
release 1.1's; release 1.2 is not signed off. Run 22's sign-off figures
come from `signoff run --only slack,clocks,electrical,power,placement
--record` on its ECO views, since the whole sign-off run could not end
within the session; the power and utilization figures from the
project's scripts on the same views. The recovery of rst_n into the
register file is lower than release 1.1's (+0.055 against +0.117 ns):
its capture register, u_regs.overrun_count[95], is clocked 0.47 ns
before the clock's mean, near the edge of the port registers' window.

| Figure | Target | Release 1.1 | Run 22 (candidate of 1.2) |
|---|---|---|---|
| Full-load standard-cell power, own script | <= 53.3 mW | 66.68 mW | 50.72 mW (-23.9%) |
| Idle / full load | <= 15% | 11.05% | 8.19% (4.156 mW) |
| Quarter load / full load | <= 45% | 41.32% | 40.04% (20.307 mW) |
| Mean insertion delay of clk, slow / fast (own clock report, ECO extraction) | <= 5.0 ns slow | 5.168 / 2.034 ns | 4.832 / 1.898 ns |
| Port registers from the clock's mean, slow / fast (own clock report) | <= 0.5 ns | 0.438 / 0.199 ns | 0.435 / 0.195 ns |
| Setup / hold, the ECO stage's last extraction | >= 0 | +0.112 / +0.038 ns | +0.061 / +0.076 ns |
| Sign-off setup / recovery / hold | >= +0.117 (recovery included) / +0.038 ns | +0.136 / +0.117 / +0.038 ns | +0.125 / +0.055 / +0.076 ns, recovery lower (see below) |
| Sign-off port skew, worst corner | <= 0.5 ns | 0.417 ns | 0.414 ns |
| Clock slew at typical | <= 150 ps | 134.8 ps | 136.3 ps |
| Electrical (slew, capacitance, fanout) | no pin over | none | none (19 of 19 items) |
| Sign-off power, full load (typical) | recorded | 66.39 mW | 50.49 mW |
| Flip-flops behind clock gates | >= 90% | 98.22% | 98.22% |
| Utilization at floorplan (final) | 53% | 53.04% (57.76%) | 53.04% (56.66%) |
| Clock wire, none on Metal4 over a bank | -- | 793 mm (run 20) | 760 mm |
| Flow to the ECO views, 8 threads | fits a session | 2 h 56 min (run 20) | 2 h 55 min |

The release run itself is still to be made: `make signoff` from a clean
checkout of a commit that carries run 22's recorded figures, cloned
beside the lock, then `signoff run signoff/vcat_ddc.toml --release` on
the same views. Release 1.1 stays buildable from commit 1381ab5 (signed
with the configuration of 870de4a).

## Targets and results

Each figure below names the run that made it. Runs are described in
`runs/index.rst`. Figures are those of the sign-off command or the own
scripts on run 19's ECO views, in `make signoff` at commit 7beabb5,
unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner, placed | WNS >= -0.49 ns before routing | +0.163 ns, TNS 0 (fitted wire values) | run 19, placement report |
| Setup, signed off | >= 0 ns with extracted parasitics | +0.136 ns (ahb_haddr[3] to u_regs.read_select[50]), slow corner | run 19 |
| Recovery, signed off | >= 0 ns | +0.117 ns (rst_n to u_regs.read_word[324]), slow corner | run 19 |
| Hold and removal, signed off | >= 0 ns | met at every corner in func and shift (hold +0.038 ns, removal +0.210 ns) | run 19 |
| Global routing overflow | 0 | 0 | run 19 |
| Detailed routing | no violation | 0 (router's count); sign-off routing check clean | run 19 |
| Antennas | none over the ratio | 0 nets | run 19 |
| Port skew on clk (port registers within 0.5 ns of the clock's mean) | <= 0.5 ns | 0.417 ns slow, 0.259 ns typical, 0.210 ns fast | run 19 |
| Clock slew at typical | <= 150 ps | 134.8 ps | run 19 |
| Fanout, capacitance, slew | Liberty limits | no pin over, both modes, every corner | run 19 |
| Mean insertion delay, slow corner | <= 5.0 ns (section 11.1) | 5.17 ns, a miss | run 19, own clock report of the signed database |
| Throughput (bench_cycles_per_word) | <= 11.5 | 11.354 | run 19 |
| Testbench runs on the RTL | all pass | 8 of 8 | run 19 |
| Gate-level runs, synthesized and final netlists | all pass | 16 of 16 | run 19 |
| Line and branch coverage, mutants | >= 90%; 26 of 30 and 14 of 20 | pass | run 19 |
| Idle standard-cell power / full load | <= 15% | 11.05% (7.367 of 66.682 mW) | run 19, own power script |
| Quarter-load standard-cell power / full load | <= 45% | 41.32% (27.552 of 66.682 mW) | run 19, own power script |
| Flip-flops behind clock gates | >= 90% | 98.22% (8,950 of 9,112) | run 19, own script |
| Chip selects of unprovisioned banks, idle and quarter | none | 0 and 0 | run 19 |
| Logic cells (buffers and ties excluded) | planned 32,000, ceiling 64,000 | 48,926 | run 19 |
| Utilization at floorplan | 53% | 53.04% (57.76% with the tree, repair and ECO cells) | run 19, own script |
| Scan chains | 8, balanced within 10% | 8 chains of 1,139 flops | run 19 |
| Scan shift, four-state reset, netlist BIST | pass | pass (1,299 shift cycles; 84 control bits known; 12 banks in 20,497 cycles, and a stuck bit in bank 5 reported) | run 19, own netlist scripts |
| Hand-off timing against sign-off | within 5 ps | all 24 figures equal to 0.1 ps | run 19 |
| Static IR drop at full-load power | <= 1.6% | 0.74% on VDD (8.91 mV), 0.77% on VSS (9.25 mV) | run 19 |
| Sign-off power, full load (typical) | recorded | 66.43 mW | run 19 |
| DRC, LVS, equivalence | clean | pass (DRC: the kit's main deck) | run 19 |

## Known weaknesses

The following are not caught by any check of the project:

* The AHB slave and register file are released by rst_n (HRESETn)
  without a synchronizer. Their recovery and removal are timed against
  clk from the fabric's 5.3 ns budget (recovery +0.117 ns in run 19),
  but the crossings check takes the raw reset into them on its written
  reason.
* The placement and final stages read the SDC before any parasitics, so
  their port budgets count from a register that may not be sign-off's
  reference. The tree repair, the global-route stage (commit 9064fdc)
  and the ECO stage (commit be4e782) read it again over their
  parasitics.
* The ECO's last electrical check reroutes the nets that it repairs (16
  in run 19), and no later extraction in the flow checks them; sign-off
  found no pin over a limit.
* Equivalence is proved with scan_en low only. The chains are checked by
  the own scan shift simulation, not by sign-off.
* Two terms of the LCAS sink's new group enable (the completed flag,
  implied by the group being present, and the evaluated flag, never read
  while stale) change no output, so a mutant in either cannot be caught
  (design review P3).
* The testbench's runs take about 47 s together on this machine, over
  the 40 s that sign-off notes for them, since the regs run now spans 14
  bus frames and the lcas run 81. At gate level the lcas run takes 17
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
