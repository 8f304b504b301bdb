# Ondes-RSD constraints, functional mode

source [file join [file dirname [info script]] ondes_rsd_period.sdc]

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test controls
# The layout flow exports SCAN_MODE_FREE to leave these two ports free, so that the shift
# paths get hold repair and scan_en gets a buffer tree. Sign-off reads this file without it.
if {![info exists ::env(SCAN_MODE_FREE)] || !$::env(SCAN_MODE_FREE)} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is off, so the port resets go through their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] ondes_rsd_common.sdc]

# Port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Track inputs
set_input_delay {*}$core_edge -max 2.7 [get_ports trk_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports trk_*]

# Decoded output
set_output_delay {*}$core_edge -max 3.0 [get_ports out_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports out_*]

# AHB-Lite and interrupt
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set_input_delay {*}$fabric_edge -max 5.0 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 5.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# Scan ports, 40% of their own clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$core_edge -min 0.0 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$fabric_edge -max 4.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric_edge -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric_edge -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_output_delay {*}$fabric_edge -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets
# rst_n is asserted at any time and released into its synchronizer, so only its delay to
# the synchronizer is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer owns the release, so the port has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# hresetn keeps its AHB input delay, and the rest of the crossing bound covers its path to
# the two fabric synchronizers that it clears. The core takes the fabric reset from a flop
# of the fabric synchronizer, so that path falls under the bound between the clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports hresetn]
# The synchronizers own the release, so the port has no hold requirement.
set_false_path -hold -from [get_ports hresetn]
