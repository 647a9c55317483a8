# ports of the design
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)

# The simulator's dump holds nets alone, so each net's activity is given to
# every cell pin on it. Names are compared without their escapes.
foreach net [get_nets -hierarchical *] {
  dict set nets [string map {\\ {}} [get_full_name $net]] $net
}
set matched 0
set unmatched 0
set file [open $::env(ACTIVITY)]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line \t] name density duty
  if {![dict exists $nets $name]} {
    incr unmatched
    continue
  }
  set pins [get_pins -of_objects [dict get $nets $name] -filter "is_hierarchical == 0"]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  incr matched
}
close $file
puts "POWER nets [dict size $nets] matched $matched unmatched $unmatched"
report_activity_annotation

if {$::env(POWER_EDIT) ne ""} {
  source $::env(POWER_EDIT)
}

report_power -digits 6 -format json > $::env(POWER_GROUPS)
set macros {}
foreach master $::env(MACRO_CELLS) {
  lappend macros {*}[get_cells -hierarchical -filter "ref_name == $master"]
}
report_power -instances $macros -digits 6 -format json > $::env(POWER_MACROS)
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0"]
report_power -instances $leaves -digits 6 -format json > $::env(POWER_INSTANCES)
puts "POWER reported"
