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

![Routed layout of run 12](runs/12_route.png)

The picture shows the twelve banks in three columns of four, with their
pins facing the bands between the rows, and the routed standard cells of
run 12 before fill (`runs/12_clean_checkout_signoff.rst`). The root
clock gates and their enable logic sit in the centre band.

**Status: not signed off.** `make signoff` was run end to end in a clean
clone of commit 6b88521 (run 12), with 8 flow threads. Its ECO views miss
setup by 0.036 ns on 4 endpoints at the slow corner, with hold, recovery
and removal met at every corner. Clock port skew, 26 clock buffers over
the fanout limit of 8, 12 pins over the capacitance limit and one macro
pin over the slew limit stand open in `signoff/pending` with their
figures, and the own quarter-load power ratio misses by 0.67 points
(45.67%). Two changes made after that run, the two-round repair at
global route (commit b12c79e) and the two-pass ECO rounds (commit
486a6e4), took the same tree to +0.096 ns of setup and +0.031 ns of hold
on the ECO stage's own extraction (run 13), which read exactly what
sign-off read on run 12. The RTL has changed twice since its freeze
(section 10.4 of `doc/specification.rst`): the provisioning mask to
clk_bus (in run 12) and per-member and per-group clock enables for the
quarter-load ratio (commit b8cc20a, after run 12). No release has been
made. DRC runs the kit's main deck only, since its maximal rule set is
left out as at a release of over 10,000 cells.

## Targets and results

Each figure below names the run that made it. Runs are described in
`runs/index.rst`. Run 12 is `make signoff` in a clean clone of commit
6b88521, and its figures are those of the sign-off command or the own
scripts on its ECO views unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner, placed | WNS >= -0.49 ns before routing | +0.257 ns, TNS 0 (fitted wire values) | run 12, placement report |
| Setup, signed off | >= 0 ns with extracted parasitics | -0.036 ns at the slow corner on 4 of 21,278 endpoints, a miss | run 12 |
| Hold, recovery, removal, signed off | >= 0 ns | met at every corner in func and shift | run 12 |
| Setup and hold on the stage's own extraction (sign-off's scaling) | >= 0 ns | setup +0.096 ns, hold +0.083 ns slow and +0.031 ns fast | run 13, ECO stage (no sign-off run) |
| Global routing overflow | 0 | 0 | runs 12 and 13 |
| Detailed routing | no violation | 0 (router's count) | run 12, routed and ECO databases |
| Antennas | none over the ratio | 0 nets | run 12 |
| Port skew on clk (registers within 0.5 ns of their mean) | <= 0.5 ns | 2.056 ns slow, 1.205 ns typical, 0.772 ns fast, a miss | run 12 |
| Clock slew at typical | <= 150 ps | met | run 12 |
| Fanout, capacitance, slew | Liberty limits | 26 clock buffers at 16 loads, 12 pins up to 334.6 fF, one macro pin at 0.635 ns, a miss | run 12 |
| Macro clock lead over its registers, slow corner | about 1.5 ns | 0.55 to 1.83 ns | run 12, clock tree stage |
| Mean insertion delay, slow corner | <= 5.0 ns (section 11.1) | 5.99 ns, a miss | run 12, tree stage, `make clock-report` |
| Throughput (bench_cycles_per_word) | <= 11.5 | 11.354 | run 12 |
| Testbench runs on the RTL | all pass | 8 of 8 pass | run 12; also commit 558e0f3 with the later RTL |
| Line and branch coverage | >= 90% | 99.25% lines, 99.13% branches | commit 558e0f3, `--only coverage` |
| Mutants caught, all modules / control logic | >= 85% / >= 70% | 90% (27 of 30) / 90% (18 of 20) | commit 558e0f3, `--only mutants` |
| Idle standard-cell power / full load | <= 15% | 11.14% (7.505 of 67.359 mW) | run 12, own power script |
| Quarter-load standard-cell power / full load | <= 45% | 45.67% (30.765 of 67.359 mW), a miss | run 12, own power script |
| Flip-flops behind clock gates | >= 90% | 98.22% (8,950 of 9,112) | run 12, own script |
| Chip selects of unprovisioned banks, idle and quarter | none | 0 and 0 | run 12; also commit b8cc20a |
| Logic cells (buffers and ties excluded) | planned 32,000, ceiling 64,000 | 48,926 | run 12 |
| Utilization at floorplan | 53% | 52.99% (57.96% with the tree, repair and ECO cells) | run 12, own script |
| Scan chains | 8, balanced within 10% | 8 chains of 1,139 flops | run 12 |
| Scan shift, four-state reset, netlist BIST | pass | pass (1,299 shift cycles; 84 control bits known; 12 banks in 20,497 cycles, and a stuck bit in bank 5 reported) | run 12, own netlist scripts |
| Hand-off timing against sign-off | within 5 ps | setup equal in every mode and corner; hold at the fast corner and on the shift ports 70 to 126 ps off, a miss | run 12, `make handoff-check` |
| Static IR drop at full-load power | <= 1.6% | 0.91% on VDD, 1.44% on VSS | run 12 |
| DRC, LVS, equivalence | clean | pass (DRC: the kit's main deck) | run 12 |
| Gate-level runs of the final netlist | all pass | the lcas run gave no verdict within 20 minutes, a miss | run 12 |

Sign-off's verdict on run 12 was `SIGNOFF FAIL` with 24 groups passed:
gatesim failed on the time-out above, and record on six figures that
differ from `runs/signoff.csv`, which still holds run 08's (setup, power,
wire length and exceptions all improved). The quarter-load ratio misses
because clock power still does not scale with load (21.8 of 30.8 mW at
quarter load), largely in the ungated root and its delay strings. The
per-member and per-group enables of commit b8cc20a, which postdate the
run, took quarter load from 45.38% to 37.16% of full load on the
synthesized netlist without a clock tree (`doc/specification.rst`,
section 10.4), which is not a layout figure.

## Known weaknesses

The following are not caught by any check of the project:

* The AHB slave and register file are released by rst_n (HRESETn)
  without a synchronizer. The functional constraints time their recovery
  and removal against clk from the fabric's 5.3 ns budget, but sign-off
  takes the raw reset into them on its written reason and does not check
  that crossing. On the ECO database of run 08 with these constraints,
  sign-off's timing group reads recovery slack of +1.188 ns at the slow
  corner and +3.035 ns at the fast corner, and removal misses of
  -0.315 ns (5 registers) and -0.348 ns (80 registers). Every miss is in
  u_regs, mostly the AHB read data and read select registers, which are
  clocked late against the mean arrival that the port budgets count
  from, the same port skew that the clocks check reports.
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
  bus frames and the lcas run 81.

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
