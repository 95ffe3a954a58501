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

![Layout after the clock tree stage of run 04](runs/04_cts.png)

The picture shows the twelve banks in three columns of four, with their
pins facing channels A and B, and the standard cells after the clock tree
stage of run 04 (`runs/04_placement_tree_and_global_route.rst`). The
gutters between the columns are kept free of cells for the north to south
routes.

**Status: not signed off.** The RTL is frozen at commit 4252923
(`doc/specification.rst`, section 10.4). Placed timing meets the period.
Run 05 routed the design with no router violations, but sign-off's timing
group reads -6.37 ns of setup, -1.37 ns of hold and -4.30 ns of reset
recovery on that database, with slew misses on the scan enable nets
(`runs/05_global_and_detailed_route.rst`). No whole sign-off run, GDS
check, power or IR figure of the routed design has been recorded yet.
Every open item is listed in `signoff/pending`.

## Targets and results

Each figure below names the run that made it. Runs are described in
`runs/index.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner, placed | WNS >= -0.49 ns before routing | +0.031 ns, TNS 0 | run 04, commit 4252923 |
| Setup and hold in func and shift, signed off | >= 0 ns with extracted parasitics | setup -6.373 ns, hold -1.367 ns, recovery -4.298 ns (slow corner, func) | signoff timing group, run 05 before the ECO |
| Global routing overflow | 0 | 2 after the congestion iterations, 0 after repair | run 05 |
| Detailed routing | no violation | 0 (router's count) | run 05 |
| Macro clock lead over its registers, slow corner | about 1.5 ns | 1.71 to 2.68 ns | run 04, clock tree stage |
| Throughput (bench_cycles_per_word) | <= 11.5 | 11.354 | signoff bench check, +test=workload, commit b160f71 |
| Testbench runs on the RTL | all pass | 8 of 8 pass | signoff bench check, commit b160f71 |
| Line and branch coverage | >= 90% | 99.2% lines, 98.8% branches | signoff coverage check, commit b160f71 |
| Mutants caught, draw over all modules | >= 85% | 83% (25 of 30) | signoff mutants check, bench of commit b160f71 |
| Mutants caught, control logic | >= 70% | 90% (18 of 20) | signoff mutants check, bench of commit b160f71 |
| Idle standard-cell power / full load | <= 15% | 3.99% (estimate, placed netlist, estimated parasitics) | own power script, placement of the RTL of commit 9c4ea51 |
| Quarter-load standard-cell power / full load | <= 45% | 41.94% (estimate, as above) | own power script, as above |
| Flip-flops behind clock gates | >= 90% | 98.35% (8,950 of 9,100) | own gated-flops script, same placed netlist |
| Chip selects of unprovisioned banks, idle and quarter | none | 0 and 0 | own script, RTL bench, commit b160f71 |
| Static IR drop at full-load power | <= 1.6% | not run | |
| Logic cells (buffers and ties excluded) | planned 32,000, ceiling 64,000 | 48,785 | run 04 |
| Utilization at floorplan | 53% | 52.97% | run 04 floorplan stage |
| Scan chains | 8, balanced within 10% | 8 chains of 1137 to 1138 flops | run 04 stitch stage |
| Scan shift, four-state reset, netlist BIST | pass | pass on the placed netlist (not the final one) | own netlist scripts, placement of the RTL of commit 9c4ea51 |

The power, gated-flop and netlist figures were measured on a netlist
written from the placed database, not on the final netlist, and stand as
estimates until `make signoff` runs them on the routed design.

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
builds the hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC in
`build/handoff/`) from a clean checkout, and `make signoff` then runs
`signoff run signoff/vcat_ddc.toml` and the project's own scripts: scan
shift through every chain, the four-state reset check and the memory BIST
on the netlist (`scripts/netlist/`), power ratios, gated flops, clocked
flops by unit and utilization (`scripts/power/`), and the chip selects of
unprovisioned banks (`scripts/selects/`).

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
