# ----------------------------------------------------------------------------
# vcat_ddc.toml : sign-off configuration of vcat_ddc
# ----------------------------------------------------------------------------

include = "signoff/vcat_ddc.limits.toml"
design  = "design.json"

# The lcas run takes 17 minutes of gate simulation on the final netlist of
# run 12 with the machine otherwise idle, against a time-out of 20, so
# every time-out is tripled
patience = 3

# ---------------------------------------------------------------
# Views from the flow
# ---------------------------------------------------------------

[files]
synth = "build/flow/results/ihp-sg13g2/vcat_ddc/base/1_2_yosys.v"
odb   = "build/flow/eco/vcat_ddc.odb"
gds   = "build/flow/eco/vcat_ddc.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/vcat_ddc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/vcat_ddc_shift.sdc"]

# ---------------------------------------------------------------
# Reset port
# ---------------------------------------------------------------

# rst_n is also the AHB HRESETn, which the far fabric releases in step
# with clk, so it is held to the same budget as the other AHB inputs
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 5.3]

# ---------------------------------------------------------------
# Layout decks
# ---------------------------------------------------------------

# The kit's maximal rule set is left out as at a release of over 10,000
# cells. On this 8 mm2 die its latch-up rules ran past three hours.
[decks]
extra_rules = false

# ---------------------------------------------------------------
# Power workload
# ---------------------------------------------------------------

# The chip ring feeds each rail at six points on the TopMetal2 ring edges,
# three on the north and three on the south, at a sixth, a half and five
# sixths of the die width (the supply taps of the grid stage)
[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
sources.VDD = [["TopMetal2",  577.475, 2319.02], ["TopMetal2", 1732.08, 2319.02], ["TopMetal2", 2886.685, 2319.02],
               ["TopMetal2",  577.475,    9.46], ["TopMetal2", 1732.08,    9.46], ["TopMetal2", 2886.685,    9.46]]
sources.VSS = [["TopMetal2",  577.475, 2306.02], ["TopMetal2", 1732.08, 2306.02], ["TopMetal2", 2886.685, 2306.02],
               ["TopMetal2",  577.475,   22.46], ["TopMetal2", 1732.08,   22.46], ["TopMetal2", 2886.685,   22.46]]

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------

# Scan lockup between the clk_bus and clk parts of chain 0
[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch added by chain stitching where scan chain 0 passes from clk_bus to clk flops, as section 9.1 of the Specification requires"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "the slave takes word transfers only and decodes ahb_haddr[11:2], so the byte address bits are ignored (sections 6.1 and 6.2 of the Interface)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are served alike and IDLE and BUSY get the same zero-wait OKAY, so only ahb_htrans[1] is decoded (section 6.1 of the Interface)"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 25 (ALARM and IRQ_ENABLE are the widest), and reserved bits ignore writes (section 7 of the Interface)"

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------

# FIFO pointers, each in Gray code. The top bit of a Gray count equals
# the binary one, so synthesis keeps one flop for both, named wr_bin[4].
[[crossing]]
scheme = "synchroniser"
from   = ["u_bus_fifo.wr_gray", "u_bus_fifo.wr_bin[4]", "u_bus_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, write pointer to clk and read pointer to clk_bus, through two flops per bit (section 7.1 of the Specification)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_ctrl.ts_active"]
reason = "provisioning mask to clk_bus through two flops per bit. Each bit enables its own timeslot alone, so the bits need not arrive together (section 7.1 of the Specification)"

# Bus reset level seen from the core
[[crossing]]
scheme = "synchroniser"
from   = ["rst_bus_n"]
to     = ["u_bus_fifo.u_bus_reset_sync.meta"]
reason = "rst_bus_n is sampled as data by a two-flop synchronizer on clk, which gives the bus-reset event (section 7.2 of the Specification)"

# FIFO words
[[crossing]]
scheme = "qualified"
from   = ["u_bus_fifo.storage"]
to     = ["u_bus_fifo.out_data", "u_bus_fifo.out_j1", "u_bus_fifo.out_ts"]
reason = "a word is read only when the FIFO is not empty, which follows from the write pointer after its synchronizer to clk, so the word was written at least one core cycle earlier"

# Resets. The synchronizers pass the reset pin through when test_mode
# is 1, so these entries hold in the func mode only.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.meta", "u_core_reset_sync.release_n"]
modes  = ["func"]
reason = "core reset synchronizer, asserted asynchronously and released after two clk edges (section 7.2 of the Specification)"

[[crossing]]
scheme = "reset"
from   = ["rst_bus_n", "u_core_reset_sync.release_n"]
to     = ["u_bus_fifo.u_wr_reset_sync.*", "u_bus_fifo.u_rd_reset_sync.*"]
modes  = ["func"]
reason = "either domain's reset clears both FIFO pointers through a reset synchronizer on each side, so the FIFO is flushed (section 7.2 of the Specification)"

# The AHB slave and register file are released by HRESETn without a
# synchronizer. The SDC times this release, so the entry only records
# that the raw reset reaches them on purpose.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_regs.*"]
modes  = ["func"]
reason = "rst_n is also the AHB HRESETn, which the fabric releases in step with clk, so the AHB slave and register file take it directly, and their recovery and removal are timed against clk from the fabric's 5.3 ns AHB input budget (section 7.2 of the Specification)"

# ---------------------------------------------------------------
# Inserted scan
# ---------------------------------------------------------------

# Scan flops and chains from the flow, compared with scan_en low
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "every flop becomes a scan flop after synthesis and the eight chains are stitched by location after global placement, with a lockup latch in chain 0, so the synthesised netlist leaves scan_in unread and ties scan_out to 0 (section 9.1 of the Specification)"
