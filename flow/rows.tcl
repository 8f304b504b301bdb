# Rows cut around the banks

# 3 um at the pin edge leaves the SRAM pins a free Metal2 lane and keeps the N-well 1.8 um
# from the bank's. At 2 um a flipped row came 1.55 um from it (NW.b1, run signoff-base-01).
cut_rows -halo_width_x 5 -halo_width_y 3

# No rows between the two bank columns: the gap is kept for wires running north and
# south, so that no cell pins take its Metal2 tracks (run grt-base-01).
set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend columns [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set starts [lsort -integer [dict keys $columns]]
if {[llength $starts] != 2} {
  error "expected two bank columns, found [llength $starts]"
}
set gap_west [tcl::mathfunc::max {*}[dict get $columns [lindex $starts 0]]]
set gap_east [lindex $starts 1]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $gap_west && [$box xMax] <= $gap_east} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows removed between the bank columns: $removed"
