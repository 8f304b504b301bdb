# Moves the capture flop of bank 5's first read bit by 60 um north
set block [ord::get_db_block]
set moved 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock] || ![regexp {bank\D*5\D} [$bank getName]]} {
    continue
  }
  set net [[$bank findITerm {B_DOUT[0]}] getNet]
  foreach load [$net getITerms] {
    set flop [$load getInst]
    if {$flop ne $bank && !$moved} {
      $flop setPlacementStatus PLACED
      lassign [$flop getLocation] x y
      $flop setLocation $x [expr {$y + 60 * [$block getDbUnitsPerMicron]}]
      set moved 1
    }
  }
}
if {!$moved} {
  error "no capture flop of bank 5"
}
