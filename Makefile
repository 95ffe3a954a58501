# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of vcat_ddc
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
SIGNOFF    ?= signoff
CONFIG     := signoff/vcat_ddc.toml
ECO_CONFIG := signoff/vcat_ddc_eco.toml
JOBS       ?= 8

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

# Every result from the RTL to the GDS, release 1.2's database and the
# functional ECO of release 1.3 on it. Release 1.2's configuration is
# signed as soon as its views are built, beside the ECO stage. The ECO's
# configuration is signed with the project's own netlist, scan, reset,
# BIST and power scripts beside it, each whatever the others' verdicts.
# The hand-off timing check then compares a plain OpenSTA session on the
# hand-off views with the command's figures, and the parasitics count
# looks for loaded drivers without parasitics. Any of them failing fails
# the target. The scripts' output follows the command's.
signoff: eco
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out build/signoff/vcat_ddc > build/signoff_base.log 2>&1 & base=$$!; \
	  status=0; \
	  $(MAKE) --no-print-directory handoff eco-rtl || status=1; \
	  $(MAKE) -k --no-print-directory netlist-checks power-checks unprovisioned-selects > build/own_checks.log 2>&1 & own=$$!; \
	  $(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --out build/signoff/vcat_ddc_eco || status=1; \
	  $(MAKE) --no-print-directory handoff-check SIGNOFF_TIMING=build/signoff/vcat_ddc_eco/timing >> build/own_checks.log 2>&1 || status=1; \
	  $(MAKE) --no-print-directory handoff-parasitics >> build/own_checks.log 2>&1 || status=1; \
	  wait $$own || status=1; \
	  wait $$base || status=1; \
	  cat build/own_checks.log; \
	  echo "Release 1.2 configuration:"; cat build/signoff_base.log; \
	  exit $$status

include flow/flow.mk
include flow/formal/formal.mk
include scripts/netlist/netlist.mk
include scripts/power/power.mk
include flow/branch_paths.mk
include scripts/selects/selects.mk
include scripts/stage_depth/stage_depth.mk
-include model/model.mk
