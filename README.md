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

![Routed layout of run 08](runs/08_route.png)

The picture shows the twelve banks in three columns of four, with their
pins facing the bands between the rows, and the routed standard cells of
run 08 before fill (`runs/08_clean_checkout_signoff.rst`). The root
clock gates and their enable logic sit in the centre band.

**Status: not signed off.** The RTL is frozen at commit 4252923
(`doc/specification.rst`, section 10.4). `make signoff` was run end to
end in a clean clone of commit b21309e (run 08): synthesis to the
hand-off views in 2 hours 24 minutes with 8 flow threads, then the
sign-off command and the project's own scripts. The signed-off views are
those of its ECO stage. Timing, clock port skew and electrical limits
stand open in `signoff/pending` with their figures: setup -2.17 ns at
the slow corner, hold -0.07 ns at the fast corner, port skew 1.37 ns,
34 slew and 92 capacitance pins over. The own quarter-load power ratio
misses as well (47.94%). DRC runs the kit's main deck only, since its
maximal rule set is left out as at a release of over 10,000 cells (in
run 05 its latch-up rules ran past three hours). A second whole run of
the same views in a clean clone of commit 6fa0bcd, with the bench that
catches mutant 22 and the pending list of run 08, ended `SIGNOFF OPEN`
with 25 checks passed and slack, clocks and electrical open, and wrote
`runs/signoff.csv`.

## Targets and results

Each figure below names the run that made it. Runs are described in
`runs/index.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner, placed | WNS >= -0.49 ns before routing | +0.629 ns, TNS 0 | placement report, runs 07 and 08 (same placement) |
| Setup and hold in func and shift, signed off | >= 0 ns with extracted parasitics | setup -2.168 ns (slow corner, 393 endpoints), hold -0.071 ns (fast corner, 9 endpoints), recovery met | whole sign-off run, ECO database of run 08 |
| Setup and hold before the ECO | >= 0 ns | setup -4.553 ns, hold -1.202 ns slow and -0.930 ns fast | final stage's own extraction, run 08 |
| Global routing overflow | 0 | 0 | run 08 |
| Detailed routing | no violation | 0 (router's count), and sign-off's routing check passes | run 08, routed and ECO databases |
| Antennas | none over the ratio | 0 nets | whole sign-off run, ECO database of run 08 |
| DRC and LVS of the GDS | clean | both pass (DRC: the kit's main deck) | whole sign-off run, ECO database of run 08 |
| Macro clock lead over its registers, slow corner | about 1.5 ns | 1.43 to 2.41 ns | run 08, clock tree stage |
| Port skew on clk, slow corner | <= 0.5 ns | 1.366 ns | whole sign-off run, ECO database of run 08 |
| Clock slew at typical | <= 150 ps | 177.5 ps on 2 of 9,101 pins | whole sign-off run, ECO database of run 08 |
| Throughput (bench_cycles_per_word) | <= 11.5 | 11.354 | signoff bench check, commit 6cce2bd |
| Testbench runs on the RTL | all pass | 8 of 8 pass | signoff bench check, commit 6cce2bd |
| Line and branch coverage | >= 90% | 99.2% lines, 98.8% branches | whole sign-off run of run 08 |
| Mutants caught, draw over all modules | >= 85% | 86.7% (26 of 30) | whole sign-off run at commit 6fa0bcd, views of run 08 |
| Mutants caught, control logic | >= 70% | 90% (18 of 20) | whole sign-off run at commit 6fa0bcd, views of run 08 |
| Idle standard-cell power / full load | <= 15% | 10.93% (8.13 of 74.36 mW) | own power script, ECO netlist and SPEF of run 08 |
| Quarter-load standard-cell power / full load | <= 45% | 47.94% (35.65 of 74.36 mW), a miss | own power script, as above |
| Flip-flops behind clock gates | >= 90% | 98.35% (8,950 of 9,100) | own gated-flops script, ECO netlist of run 08 |
| Chip selects of unprovisioned banks, idle and quarter | none | 0 and 0 | own script, RTL bench, run 08's clone |
| Static IR drop at full-load power | <= 1.6% | 0.83% on VDD, 1.01% on VSS (static) | whole sign-off run, ECO database of run 08 |
| Logic cells (buffers and ties excluded) | planned 32,000, ceiling 64,000 | 48,785 | run 04 (same synthesis in run 08) |
| Utilization at floorplan | 53% | 52.97% (58.24% with the tree, repair and ECO cells) | own utilization script, ECO database of run 08 |
| Scan chains | 8, balanced within 10% | 8 chains of 1137 to 1138 flops | run 08 |
| Scan shift, four-state reset, netlist BIST | pass | pass (8 chains, 1,298 shift cycles; 84 control bits known; 12 banks in 20,497 cycles) | own netlist scripts, ECO netlist of run 08 |

The power, gated-flop and netlist figures were measured on the ECO
netlist of run 08 with the parasitics that its ECO stage extracted. The
quarter-load ratio misses its limit because the clock tree above the
gates toggles at any load (26.7 of 35.6 mW at quarter load is clock
power), much of it in the delay buffers that balance the ungated root
against the gated branches.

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
