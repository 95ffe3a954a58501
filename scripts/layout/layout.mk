# ----------------------------------------------------------------------------
# layout.mk : layout checks that the sign-off command's deck run leaves out
# ----------------------------------------------------------------------------

.PHONY: wide-space-check layout-check-tests

# The kit's rule TM2.bR (space beside wide TopMetal2) on the signed GDS
wide-space-check: $(FLOW_SIGNED)/vcat_ddc.gds scripts/layout/check_wide_space.py
	python3 scripts/layout/check_wide_space.py $(FLOW_SIGNED)/vcat_ddc.gds

# The check on small drawn GDS files, a failing one among them
layout-check-tests:
	python3 -m pytest -q scripts/layout
