# Hand-off abstract and netlist from the final database
read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(OUT)/ondes_rsd.lef

# Fill cells hold no logic, so the netlist leaves them out
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUT)/ondes_rsd.v
