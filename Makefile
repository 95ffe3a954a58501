# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of vcat_ddc
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
SIGNOFF ?= signoff
CONFIG  := signoff/vcat_ddc.toml
JOBS    ?= 8

# --record after a change that moves the recorded figures
SIGNOFF_ARGS ?=

.PHONY: all test ci check-lock bench mutants signoff help

# The hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC
all: handoff

# ---------------------------------------------------------------
# Function and CI
# ---------------------------------------------------------------

check-lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

# The test command of the README: function checks, flow to global
# placement, early sign-off on the placed database, floorplan check.
test ci:
	bash scripts/ci_checks.sh

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------

# Every result from the RTL to the GDS, the sign-off command on it, and
# the project's own netlist, scan, reset, BIST, power, chip-select and
# wide-metal scripts, which run beside the command and whatever its
# verdict, each whatever the others' verdicts. The hand-off timing check then compares a plain
# OpenSTA session on the hand-off views with the command's figures, and
# the parasitics count looks for loaded drivers without parasitics. Any
# of them failing fails the target. The scripts' output follows the
# command's.
signoff: handoff
	$(MAKE) -k --no-print-directory netlist-checks power-checks unprovisioned-selects wide-space-check > build/own_checks.log 2>&1 & own=$$!; \
	  $(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/vcat_ddc; status=$$?; \
	  $(MAKE) --no-print-directory handoff-check SIGNOFF_TIMING=build/signoff/vcat_ddc/timing >> build/own_checks.log 2>&1 || status=1; \
	  $(MAKE) --no-print-directory handoff-parasitics >> build/own_checks.log 2>&1 || status=1; \
	  wait $$own || status=1; \
	  cat build/own_checks.log; \
	  exit $$status

include flow/flow.mk
include flow/formal/formal.mk
include scripts/netlist/netlist.mk
include scripts/power/power.mk
include flow/branch_paths.mk
include scripts/selects/selects.mk
include scripts/layout/layout.mk
include scripts/stage_depth/stage_depth.mk
-include model/model.mk
