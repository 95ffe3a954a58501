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

![Routed layout of run 15](runs/15_route.png)

The picture shows the twelve banks in three columns of four, with their
pins facing the bands between the rows, and the routed standard cells of
run 15 before fill (`runs/15_clean_checkout_signoff.rst`). The root
clock gates and their enable logic sit in the centre band.

**Status: release 1.0, not signed off.** Release 1.0 is the views of run
15, `make signoff` in a clean clone of commit 2a6970d with 8 flow
threads, and the sign-off and release runs of commit 36b47c6 on those
views. Commit 36b47c6 adds to 2a6970d only the recorded figures, the
pending rows, the specification text and the hand-off SDC script, so its
`make` rebuilt only the hand-off SDC. `make signoff` at commit 36b47c6
on run 15's views ended `SIGNOFF OPEN` with 26 groups passed, every own
script passing and the hand-off timing check equal to sign-off in all
24 figures. `signoff run signoff/vcat_ddc.toml --release` on the same
views ended `SIGNOFF FAIL` with 26 groups passed, since the release bars
allow no open item. Three misses stand in `signoff/pending` with their
figures and cause:

* setup -0.016 ns on one AHB input path and rst_n recovery -0.107 ns on
  five register file flops, at the slow corner,
* capacitance 1 to 2% over the limit on two pins,
* port register skew on clk of 1.524 ns at the slow corner (limit
  0.5 ns) and one clock pin at 199.9 ps of slew at typical (limit 150).

Every project script passed on the ECO netlist, the quarter-load power
ratio among them. Commit be4e782, after the release, reads the SDC over
the extraction in the ECO stage, which on run 15's database sees the
slack misses that sign-off sees and repairs them before rerouting (run
16, ECO stage only). No whole run has been made with it. DRC runs the
kit's main deck only.

## Targets and results

Each figure below names the run that made it. Runs are described in
`runs/index.rst`. Figures are those of the sign-off command or the own
scripts on run 15's ECO views unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner, placed | WNS >= -0.49 ns before routing | +0.163 ns, TNS 0 (fitted wire values) | run 15, placement report |
| Setup, signed off | >= 0 ns with extracted parasitics | -0.016 ns on 1 of 21,317 endpoints (ahb_hwdata[4] to u_regs), a miss | run 15 |
| Recovery, signed off | >= 0 ns | -0.107 ns on 5 endpoints (rst_n to u_regs), TNS with setup -0.332 ns, a miss | run 15 |
| Hold and removal, signed off | >= 0 ns | met at every corner in func and shift (hold +0.048 ns) | run 15 |
| Global routing overflow | 0 | 0 | run 15 |
| Detailed routing | no violation | 0 (router's count) | run 15 |
| Antennas | none over the ratio | 0 nets | run 15 |
| Port skew on clk (registers within 0.5 ns of their mean) | <= 0.5 ns | 1.524 ns slow, 1.000 ns typical, 0.714 ns fast, a miss | run 15 |
| Clock slew at typical | <= 150 ps | 199.9 ps on one pin (u_regs.reg_bist_start), a miss | run 15 |
| Fanout, capacitance, slew | Liberty limits | fanout and slew met; 305.6 and 303.6 fF on two pins (limit 300), a miss | run 15 |
| Mean insertion delay, slow corner | <= 5.0 ns (section 11.1) | 5.22 ns, a miss | run 15, `make clock-report-signed` |
| Throughput (bench_cycles_per_word) | <= 11.5 | 11.354 | run 15 |
| Testbench runs on the RTL | all pass | 8 of 8 | run 15 |
| Gate-level runs, synthesized and final netlists | all pass | 16 of 16 | run 15 |
| Line and branch coverage, mutants | >= 90%; 26 of 30 and 14 of 20 | pass | run 15 |
| Idle standard-cell power / full load | <= 15% | 10.95% (7.300 of 66.646 mW) | run 15, own power script |
| Quarter-load standard-cell power / full load | <= 45% | 41.23% (27.476 of 66.646 mW) | run 15, own power script |
| Flip-flops behind clock gates | >= 90% | 98.22% (8,950 of 9,112) | run 15, own script |
| Chip selects of unprovisioned banks, idle and quarter | none | 0 and 0 | run 15 |
| Logic cells (buffers and ties excluded) | planned 32,000, ceiling 64,000 | 48,926 | run 15 |
| Utilization at floorplan | 53% | 53.04% (57.82% with the tree, repair and ECO cells) | run 15, own script |
| Scan chains | 8, balanced within 10% | 8 chains of 1,139 flops | run 15 |
| Scan shift, four-state reset, netlist BIST | pass | pass (1,299 shift cycles; 84 control bits known; 12 banks in 20,497 cycles, and a stuck bit in bank 5 reported) | run 15, own netlist scripts |
| Hand-off timing against sign-off | within 5 ps | all 24 figures equal to 0.1 ps | run 15, `make signoff` at 36b47c6 |
| Static IR drop at full-load power | <= 1.6% | 0.73% on VDD (8.73 mV), 0.77% on VSS (9.23 mV) | run 15 |
| Sign-off power, full load (typical) | recorded | 66.39 mW | run 15 |
| DRC, LVS, equivalence | clean | pass (DRC: the kit's main deck) | run 15 |

## Known weaknesses

The following are not caught by any check of the project:

* The AHB slave and register file are released by rst_n (HRESETn)
  without a synchronizer. Their recovery and removal are timed against
  clk from the fabric's 5.3 ns budget (recovery misses by 0.107 ns in run
  15), but the crossings check takes the raw reset into them on its
  written reason.
* The stages up to the final one read the SDC before any parasitics, so
  their port budgets count from a register that may not be sign-off's
  reference. Commit be4e782 corrects this in the ECO stage only.
* Equivalence is proved with scan_en low only. The chains are checked by
  the own scan shift simulation, not by sign-off.
* The removal check of rst_n into the two stages of the core reset
  synchronizer is cut in the functional constraints. The reason is
  structural (the second stage samples the first stage's reset value in
  the cycle of the release, so a late release moves the core's release by
  one cycle), and no proof or testbench assertion covers it yet.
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
with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs rumur
(Debian package `rumur`).

## Test

The test command, which CI runs, is:

    make test

It runs the reference model's tests, `signoff run signoff/vcat_ddc.toml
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
the signed database, `make power-breakdown` splits the power by unit and
clock branch, and `make ir-maps` draws the static IR drop of each rail
from the sign-off run.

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
