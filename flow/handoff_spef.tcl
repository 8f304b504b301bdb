# Hand-off parasitics of both corners from the routed layout, extracted as sign-off extracts
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The rules are nominal. Each corner's spread of capacitance goes into its unit line, as
# sign-off reads it, so every value in the files stays as extracted.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(OUT)/ondes_rsd_nominal.spef
write_spef $nominal
foreach {corner scale} $::env(CAP_SCALES) {
  set source [open $nominal]
  set spef [open $::env(OUT)/ondes_rsd_$corner.spef w]
  set scaled 0
  while {!$scaled && [gets $source line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $spef $line
  }
  fcopy $source $spef
  close $source
  close $spef
  if {!$scaled} {
    error "handoff_spef: no *C_UNIT 1 PF line in $nominal"
  }
}
file delete $nominal
