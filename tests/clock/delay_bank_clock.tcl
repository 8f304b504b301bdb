# Failing case of the clock report: two delay cells put in front of one bank's read clock pin

set block [ord::get_db_block]
set bank_name {gen_bank[5].u_bank.u_ram}
set bank ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $bank_name} {
    set bank $inst
  }
}
if {$bank eq ""} {
  error "$bank_name not found"
}

set clock_pin [$bank findITerm B_CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$bank getLocation] x y
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach index {1 2} {
  set delay [odb::dbInst_create $block $master "clock_case_delay_$index"]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_case_net_$index"]
  [$delay findITerm X] connect $net
}
$clock_pin connect $net
puts "two delay cells before $bank_name/B_CLK"
