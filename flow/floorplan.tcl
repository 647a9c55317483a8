source $::env(FLOW_DIR)/load.tcl
source $::env(BUILD_DIR)/floorplan_data.tcl

initialize_floorplan -die_area $floorplan_die -core_area $floorplan_core -site $::env(PLACE_SITE)

# tracks on the cells' pin grid
set first_row [lindex [[ord::get_db_block] getRows] 0]
set row_origin [$first_row getOrigin]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set x_offset [expr {fmod([lindex $row_origin 0] / double($dbu), 0.48)}]
set y_offset [expr {fmod([lindex $row_origin 1] / double($dbu), 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset $x_offset -y_offset $y_offset
}
make_tracks TopMetal1

# partition of the top
set block [ord::get_db_block]
set halo_dbu [expr {round($floorplan_halo * $dbu)}]
set partition_name ""
if {[info exists floorplan_partition]} {
  lassign $floorplan_partition partition_name partition_x partition_y partition_halo
  place_macro -macro_name $partition_name -location [list $partition_x $partition_y] -orientation R0 -exact
}

# macros: each kind takes its slots in the order of the instance names
set placed_macros {}
foreach master_name [lsort -unique [lmap item $floorplan_macros {lindex $item 1}]] {
  set slots [lsearch -all -inline -index 1 $floorplan_macros $master_name]
  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend instances [$inst getName]
    }
  }
  set instances [lsort -dictionary $instances]
  if {[llength $instances] != [llength $slots]} {
    error "floorplan: [llength $instances] instances of $master_name for [llength $slots] slots"
  }
  foreach name $instances item $slots {
    lassign $item slot_name master x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts "floorplan: $slot_name $name $x $y $orient"
    lappend placed_macros $name
  }
}
if {[info exists floorplan_partition]} {
  lappend placed_macros $partition_name
}

# keep-outs around every macro
foreach name $placed_macros {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set margin [expr {$name eq $partition_name ? round($partition_halo * $dbu) : $halo_dbu}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  set x0 [expr {max([$box xMin] - $margin, 0) / double($dbu)}]
  set y0 [expr {max([$box yMin] - $margin, 0) / double($dbu)}]
  set x1 [expr {([$box xMax] + $margin) / double($dbu)}]
  set y1 [expr {([$box yMax] + $margin) / double($dbu)}]
  set die [$block getDieArea]
  set x1 [expr {min($x1, [$die xMax] / double($dbu))}]
  set y1 [expr {min($y1, [$die yMax] / double($dbu))}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}
cut_rows -halo_width_x $floorplan_halo -halo_width_y $floorplan_halo

# pins by edge
set die [$block getDieArea]
foreach group $floorplan_pins {
  lassign $group patterns edge begin end layer order
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq {}} {
    continue
  }
  set names [lsort -dictionary $names]
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
  if {$order && [llength $names] > 1} {
    set_io_pin_constraint -pin_names $names -group -order
  }
}
if {[info exists floorplan_clock_pin]} {
  lassign $floorplan_clock_pin clock_name clock_x clock_layer
  set width [[[ord::get_db_tech] findLayer $clock_layer] getMinWidth]
  set width [expr {$width / double($dbu)}]
  place_pin -pin_name $clock_name -layer $clock_layer -location [list $clock_x [expr {[$die yMax] / double($dbu)}]] \
    -pin_size [list $width [expr {2 * $width}]] -force_to_die_boundary
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -min_distance_in_tracks

source $::env(FLOW_DIR)/scan_swap.tcl

report_design_area
write_db $::env(BUILD_DIR)/1_floorplan.odb
write_def $::env(BUILD_DIR)/1_floorplan.def
