// ----------------------------------------------------------------------------
// power_window.sv : opens and closes the activity window
// ----------------------------------------------------------------------------

// It follows the testbench's own window variables, whose values the
// testbench also prints as the figures power_from_ns and power_to_ns
module power_window;

  import "DPI-C" function void power_window_open();
  import "DPI-C" function void power_window_close();

  initial begin
    @(vcat_ddc_tb.power_from_ns);
    power_window_open();
    @(vcat_ddc_tb.power_to_ns);
    power_window_close();
  end

endmodule

// Bound into the testbench, which stays the only top level, so that no
// other module of the testbench files runs on its own
bind vcat_ddc_tb power_window u_power_window ();
