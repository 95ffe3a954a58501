# ----------------------------------------------------------------------------
# eco_extract.tcl : parasitic extraction of the ECO stage's routing, in a
# session of its own
# ----------------------------------------------------------------------------

# extract_parasitics rewrites the wires that it reads: the router's patches
# are gone from every wire afterwards. The ECO stage therefore writes its
# routed database to ECO_EXTRACT_DB and extracts this copy here, so that
# the wires that it goes on to repair and route keep their patches.
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
