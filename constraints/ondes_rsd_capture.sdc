# Ondes-RSD constraints, scan capture mode

# Core clock
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test controls
# Every flop takes its functional input in a capture pulse.
set_case_analysis 0 [get_ports scan_en]
# Test mode sends the port resets around their synchronizers, straight to the flops.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ondes_rsd_common.sdc]

# Port budgets, 40% of the capture period on every port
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

# Port resets
# The tester pulses both resets in capture, and in test mode each of them reaches flops of
# both clocks. Each gets the budget on the other clock as well, so that recovery and
# removal are timed at every flop against the flop's own clock.
set_input_delay {*}$fabric_edge -max $port_delay -add_delay [get_ports rst_n]
set_input_delay {*}$fabric_edge -min 0.0 -add_delay [get_ports rst_n]
set_input_delay {*}$core_edge -max $port_delay -add_delay [get_ports hresetn]
set_input_delay {*}$core_edge -min 0.0 -add_delay [get_ports hresetn]

# Crossings in capture
# The tester drives both clocks with their edges at one point of its cycle, so a reset
# that is timed against one clock meets the other at a known phase too. We lift the common
# bounds between the clocks and put them back on the registers below, so that these port
# paths, whose 8 ns budget cannot meet the crossing bound, are timed as recovery against the
# other clock. The common hold false paths stay, and each flop's own clock times removal.
unset_path_exceptions -setup -from [get_clocks clk] -to [get_clocks hclk]
# Same for the resets' fabric-clock budgets at core flops.
unset_path_exceptions -setup -from [get_clocks hclk] -to [get_clocks clk]
# Only one clock is pulsed in a capture cycle, so no register path between the clocks is
# captured. The register crossings keep the bound that they have in every mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]
# Same bound in the fabric-to-core direction.
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks clk]
