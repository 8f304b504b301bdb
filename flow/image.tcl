# Layout pictures from a DEF, for the run records

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]

gui::set_display_controls "Layers/*" visible $routed
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Nets/Power" visible $routed
gui::set_display_controls "Nets/Ground" visible $routed

# Cells named in MARK, one a line, are highlighted, for the picture of a patch; those in
# MARK_USED get the second colour, for the spares that a metal fix used
foreach {variable group} {MARK 0 MARK_USED 4} {
  if {[info exists ::env($variable)]} {
    set file [open $::env($variable)]
    foreach name [split [string trim [read $file]] "\n"] {
      select -type Inst -name $name -highlight $group
    }
    close $file
  }
}
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)

if {[info exists ::env(HEATMAP)]} {
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -area $area -width 1000 $::env(HEATMAP)
  gui::set_display_controls "Heat Maps/Placement Density" visible false
}

if {[info exists ::env(CONGESTION)]} {
  # Routed again with the flow's layers and capacities, because this session cannot read
  # the flow's database
  source $::env(FASTROUTE_TCL)
  global_route
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -area $area -width 800 $::env(CONGESTION)
}
exit
