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

![Routed layout of run 07](runs/07_route.png)

The picture shows the twelve banks in three columns of four, with their
pins facing the bands between the rows, and the routed standard cells of
run 07 before fill (`runs/07_preplaced_clock_cells_and_eco.rst`). The
root clock gates and their enable logic sit in the centre band.

**Status: not signed off.** The RTL is frozen at commit 4252923
(`doc/specification.rst`, section 10.4). The signed-off views are those
of the ECO round on the routed database of run 07
(`runs/07_preplaced_clock_cells_and_eco.rst`). A whole sign-off run of
them passes every check except timing, clocks, electrical limits,
antennas and mutants, which stand open in `signoff/pending` with their
figures: setup -2.23 ns at the slow corner, hold -0.002 ns at the fast
corner, port skew 1.38 ns, 2 antenna nets. DRC runs the kit's main deck
only, since its maximal rule set is left out as at a release of over
10,000 cells (in run 05 its latch-up rules ran past three hours).
`make signoff` has not yet been run end to end from a clean checkout.
Run 07 was built one stage at a time in one build folder with the
scripts of commits bea57fc and 1dde9c0, and its sign-off run was made
in a clean clone with the ECO round's views copied in.

## Targets and results

Each figure below names the run that made it. Runs are described in
`runs/index.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner, placed | WNS >= -0.49 ns before routing | +0.629 ns, TNS 0 | run 07, commit bea57fc |
| Setup and hold in func and shift, signed off | >= 0 ns with extracted parasitics | setup -2.228 ns (slow corner), hold -0.002 ns (fast corner), recovery met | whole sign-off run, ECO database of run 07 |
| Setup and hold before the ECO | >= 0 ns | setup -4.533 ns, hold -0.675 ns slow and -0.442 ns fast | signoff --only slack,clocks,electrical,antenna,parasitics, final database of run 07 |
| Global routing overflow | 0 | 0 | run 07 |
| Detailed routing | no violation | 0 (router's count), and sign-off's routing check passes | run 07, routed and ECO databases |
| Antennas | none over the ratio | 2 nets | whole sign-off run, ECO database of run 07 |
| DRC and LVS of the GDS | clean | both pass (DRC: the kit's main deck) | whole sign-off run, ECO database of run 07 |
| Macro clock lead over its registers, slow corner | about 1.5 ns | 1.54 to 2.60 ns | run 07, clock tree stage |
| Port skew on clk, slow corner | <= 0.5 ns | 1.375 ns | whole sign-off run, ECO database of run 07 |
| Throughput (bench_cycles_per_word) | <= 11.5 | 11.354 | signoff bench check, commit 9355328 |
| Testbench runs on the RTL | all pass | 8 of 8 pass | signoff bench check, commit 9355328 |
| Line and branch coverage | >= 90% | 99.2% lines, 98.8% branches | whole sign-off run, commit 9355328 |
| Mutants caught, draw over all modules | >= 85% | 83% (25 of 30) | whole sign-off run, bench of commit d4e988d |
| Mutants caught, control logic | >= 70% | 90% (18 of 20) | whole sign-off run, bench of commit d4e988d |
| Idle standard-cell power / full load | <= 15% | 10.90% (7.90 of 72.44 mW) | own power script, ECO netlist and SPEF of run 07 |
| Quarter-load standard-cell power / full load | <= 45% | 48.15% (34.88 of 72.44 mW), a miss | own power script, as above |
| Flip-flops behind clock gates | >= 90% | 98.35% (8,950 of 9,100) | own gated-flops script, ECO netlist of run 07 |
| Chip selects of unprovisioned banks, idle and quarter | none | 0 and 0 | own script, RTL bench, commit 9355328 |
| Static IR drop at full-load power | <= 1.6% | 0.82% on VDD, 0.98% on VSS (static) | whole sign-off run, ECO database of run 07 |
| Logic cells (buffers and ties excluded) | planned 32,000, ceiling 64,000 | 48,785 | run 04 |
| Utilization at floorplan | 53% | 52.97% (57.88% with the tree, repair and ECO cells) | own utilization script, ECO database of run 07 |
| Scan chains | 8, balanced within 10% | 8 chains of 1137 to 1138 flops | run 07 stitch stage |
| Scan shift, four-state reset, netlist BIST | pass | pass (8 chains, 1,298 shift cycles; 84 control bits known; 12 banks in 20,497 cycles) | own netlist scripts, ECO netlist of run 07 |

The power, gated-flop and netlist figures were measured on the ECO
round's netlist of run 07 with the parasitics that the round extracted.
The quarter-load ratio misses its limit because the clock tree above the
gates toggles at any load (26.0 of 34.9 mW at quarter load is clock
power), most of it in the delay buffers that balance the ungated root
against the gated branches.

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
* The lcas test's add of timeslot 0 catches a fault in the change logic
  only in some cycle alignments, since other groups drain their backlog
  in the same stall. The remove of timeslot 0, made with group 0 alone
  on the output, is the phase that catches such a fault (mutant 22). Its
  backlog check proves a backlog up to the round before the boundary, and
  its packet and frame numbers assume the bench's fixed group offsets.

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
