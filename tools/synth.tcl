# Synthesis of ondes_rsd with gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries, the SRAM last because the first one sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
  read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names and their polarity for the checks against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_FILES)
link_design $top

# Clock gates are instantiated by hand in rsd_clock_gate. Some are always enabled in a
# build, and synthesis would otherwise remove those.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "clock gates kept: [llength $gates]"
set_dont_touch $gates

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/$top.v
report_results
report_cell_usage > $out/cells.txt
report_design_area
