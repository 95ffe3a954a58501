// ----------------------------------------------------------------------------
// trace.vlt : keeps the testbench out of the SAIF file
// ----------------------------------------------------------------------------

`verilator_config

// OpenSTA reads a SAIF file with one top instance, so the testbench package
// and the testbench's own signals stay out, and only the design is traced
tracing_off -scope "vcat_ddc_tb_pkg*"
tracing_off -scope "vcat_ddc_tb" -levels 1
