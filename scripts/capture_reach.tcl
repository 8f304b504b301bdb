# Distance from each bank's read pins to their capture flops
read_db $::env(ODB)
if {[info exists ::env(SETUP_TCL)]} {
  source $::env(SETUP_TCL)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(MAX_UM)
set bank_master RM_IHPSG13_2P_256x16_c2_bm_bist

set report [open $::env(REPORT) w]
set found 0
set over 0
set farthest 0.0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $bank_master} {
    continue
  }
  regsub {\.u_ram$} [$bank getName] {} prefix
  foreach iterm [$bank getITerms] {
    if {![regexp {^B_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {$flop eq $bank || [string first "${prefix}.rd_word" [$flop getName]] != 0} {
        continue
      }
      set pin_box [$iterm getBBox]
      set flop_box [$flop getBBox]
      set distance [expr {(abs(([$flop_box xMin] + [$flop_box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2)
        + abs(([$flop_box yMin] + [$flop_box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)) / double($dbu)}]
      set farthest [expr {max($farthest, $distance)}]
      incr found
      if {$distance > $limit} {
        incr over
        puts $report [format "FAIL %s B_DOUT\[%d\]: %s is %.1f um from the pin" [$bank getName] $bit [$flop getName] $distance]
      }
    }
  }
}

# 16 banks of 15 read bits
set expected [expr {16 * 15}]
if {$found != $expected} {
  puts $report "FAIL found $found capture flops, expected $expected"
  incr over
}
puts $report [format "capture flops: %d, farthest %.1f um from its read pin, limit %.1f um: %s" \
  $found $farthest $limit [expr {$over == 0 ? "PASS" : "FAIL"}]]
close $report
