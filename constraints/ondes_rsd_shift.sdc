# Ondes-RSD constraints, scan shift mode

# Core clock
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test controls
# Every flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode sends the port resets around their synchronizers, straight to the flops.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both port resets released while it shifts. In test mode each reset
# reaches flops of both clocks, and its port delay on one clock cannot meet the other.
set_case_analysis 1 [get_ports {rst_n hresetn}]

source [file join [file dirname [info script]] ondes_rsd_common.sdc]

# Port budgets, 40% of the shift period on every port
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]
set port_delay 8.0

# Core ports
set core_inputs [get_ports {trk_* rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $port_delay $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $port_delay $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Fabric ports
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[7]}]
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp irq scan_out[7]}]
set_input_delay {*}$fabric_edge -max $port_delay $fabric_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_edge -max $port_delay $fabric_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_outputs

# Controls that reach both domains
set_input_delay {*}$fabric_edge -max $port_delay -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric_edge -min 0.0 -add_delay [get_ports {scan_en test_mode}]
