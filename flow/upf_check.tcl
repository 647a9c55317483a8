set_thread_count $::env(THREADS)

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(TOP)

# power intent, file by file
puts "UPF start"
foreach upf $::env(UPF) {
  if {[catch {read_upf -file $upf} message]} {
    puts "UPF error $upf: $message"
  }
}
puts "UPF end"
