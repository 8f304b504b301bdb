# Hand-off views of one corner from the final database
set out $::env(OUT)
set corner $::env(CORNER)
file mkdir $out

read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)

# Parasitics, extracted once with the platform's rules and shared by both corners
if {$corner eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/ondes_rsd.spef
}
read_spef $out/ondes_rsd.spef

# One timing model for this corner alone, so the fast view keeps fast delays
write_timing_model -library_name ondes_rsd_$corner $out/ondes_rsd_$corner.lib

# Abstract and netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/ondes_rsd.lef
  write_verilog $out/ondes_rsd.v
}
