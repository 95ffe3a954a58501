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
(`doc/specification.rst`, section 10.4). A whole sign-off run of the
routed database of run 05 (`runs/06_clock_gates_and_whole_signoff.rst`)
passes every check except timing, clocks, electrical limits, antennas and
mutants, which stand open in `signoff/pending` with their figures: setup
-6.37 ns, hold -1.37 ns and reset recovery -4.30 ns at the slow corner.
Run 06 rebuilt the clock tree with buffered clock gates and routed clean,
but sign-off reads its routed setup as worse (-10.61 ns),
because the enable flops that the tree stage moves to the clock root
leave their logic behind. Sign-off and the hand-off views read the final
stage's database, since no ECO round has routed clean yet.

## Targets and results

Each figure below names the run that made it. Runs are described in
`runs/index.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner, placed | WNS >= -0.49 ns before routing | +0.031 ns, TNS 0 | run 04, commit 4252923 |
| Setup and hold in func and shift, signed off | >= 0 ns with extracted parasitics | setup -6.373 ns, hold -1.367 ns, recovery -4.298 ns (slow corner, func) | whole sign-off run, routed database of run 05 |
| Setup and hold, run 06 | >= 0 ns | setup -10.613 ns, hold -0.744 ns slow and -0.820 ns fast, recovery -3.623 ns | signoff --only slack,clocks,electrical,antenna, final database of run 06 |
| Global routing overflow | 0 | 2 after the congestion iterations, 0 after repair (39 and 0 in run 06) | run 05 |
| Detailed routing | no violation | 0 (router's count), and sign-off's routing check passes | run 05; run 06 also 0 |
| Antennas | none over the ratio | 78 nets (run 05), 54 after one repair round (run 06, router's check) | whole sign-off run; run 06 |
| DRC and LVS of the GDS | clean | DRC not finished (latch-up deck past its 180-minute allowance, a failure); LVS passes | whole sign-off run, run 05 |
| Macro clock lead over its registers, slow corner | about 1.5 ns | 1.44 to 2.63 ns | run 06, clock tree stage |
| Throughput (bench_cycles_per_word) | <= 11.5 | 11.354 | signoff bench check, +test=workload, commit b160f71 |
| Testbench runs on the RTL | all pass | 8 of 8 pass | signoff bench check, commit b160f71 |
| Line and branch coverage | >= 90% | 99.2% lines, 98.8% branches | signoff coverage check, commit b160f71 |
| Mutants caught, draw over all modules | >= 85% | 83% (25 of 30) | signoff mutants check, bench of commit b160f71 |
| Mutants caught, control logic | >= 70% | 90% (18 of 20) | signoff mutants check, bench of commit b160f71 |
| Idle standard-cell power / full load | <= 15% | 13.06% (8.30 of 63.52 mW) | own power script, routed netlist and SPEF of run 05 |
| Quarter-load standard-cell power / full load | <= 45% | 55.25% (35.09 of 63.52 mW), a miss | own power script, as above |
| Flip-flops behind clock gates | >= 90% | 98.35% (8,950 of 9,100) | own gated-flops script, routed netlist of run 05 |
| Chip selects of unprovisioned banks, idle and quarter | none | 0 and 0 | own script, RTL bench, commit b160f71 |
| Static IR drop at full-load power | <= 1.6% | 0.64% on VDD, 0.87% on VSS (static) | whole sign-off run, routed database of run 05 |
| Logic cells (buffers and ties excluded) | planned 32,000, ceiling 64,000 | 48,785 | run 04 |
| Utilization at floorplan | 53% | 52.97% | run 04 floorplan stage |
| Scan chains | 8, balanced within 10% | 8 chains of 1137 to 1138 flops | run 04 stitch stage |
| Scan shift, four-state reset, netlist BIST | pass | pass (8 chains, 1,298 shift cycles; 84 control bits known; 12 banks in 20,497 cycles) | own netlist scripts, routed netlist of run 05 |

The power, gated-flop and netlist figures were measured on the routed
netlist of run 05 with the parasitics that its final stage extracted.
The quarter-load ratio misses its limit because the clock tree above the
gates toggles at any load (25.9 of 35.1 mW at quarter load is clock
power).

## Known weaknesses

The following are not caught by any check of the project:

* The register file is released by rst_n (HRESETn) without a
  synchronizer. The functional constraints bound its recovery from the
  port by a maximum delay and cut removal, so removal is not timed, and
  sign-off takes the crossing on its written reason without checking it.
* A group or LCAS change drops a bit of the provisioning mask to clk_bus
  for one clk cycle, shorter than a clk_bus cycle. The bus side then
  keeps passing that timeslot's bytes. The testbench does not exercise it.
* Equivalence is proved with scan_en low only. The chains are checked by
  the own scan shift simulation, not by sign-off.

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
