# every flip-flop becomes the scan cell of its drive strength; its scan data
# input stays open until the chains are stitched after the first placement
set block [ord::get_db_block]
set scan_family [string range $::env(SCAN_CELL) 0 [string last _ $::env(SCAN_CELL)]]
set inverter_master [[ord::get_db] findMaster sg13g2_inv_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set inverted 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq?_[12]$} $master_name]} {
    continue
  }
  set name [$inst getName]
  set scan_master [[ord::get_db] findMaster $scan_family[lindex [split $master_name _] end]]
  set nets {}
  foreach pin {D Q Q_N CLK RESET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK RESET_B} {
    if {[dict exists $nets $pin]} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable

  # the scan cell has no inverted output, so an inverter drives Q_N's loads
  if {[dict exists $nets Q_N]} {
    if {![dict exists $nets Q]} {
      dict set nets Q [odb::dbNet_create $block ${name}_q]
    }
    set inverter [odb::dbInst_create $block $inverter_master ${name}_qn]
    [$inverter findITerm A] connect [dict get $nets Q]
    [$inverter findITerm Y] connect [dict get $nets Q_N]
    incr inverted
  }
  if {[dict exists $nets Q]} {
    [$scan_inst findITerm Q] connect [dict get $nets Q]
  }
  incr swapped
}
puts "scan swap: $swapped flip-flops now ${scan_family}N, $inverted with an inverter for Q_N"
