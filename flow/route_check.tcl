source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set block [ord::get_db_block]
set level $::env(LEVEL)
set failures {}

# open items of the level: a row NAME:CHECK or NAME:CHECK:ITEM covers a miss
set pending {}
if {[file exists $::env(PENDING)]} {
  set file [open $::env(PENDING)]
  foreach line [split [read $file] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key]} {
      lappend pending $key
    }
  }
  close $file
}
proc listed {level check item} {
  foreach key $::pending {
    lassign [split $key :] name pending_check pending_item
    if {[string match $name $level] && $pending_check eq $check
        && ($pending_item eq "" || [string match $pending_item $item] || [string match $item* $pending_item])} {
      return 1
    }
  }
  return 0
}
proc judge {level check item text} {
  if {[listed $level $check $item]} {
    puts "route check $level: listed $check:$item, $text"
  } else {
    puts "route check $level: FAIL $check:$item, $text"
    lappend ::failures $check
  }
}

# constraints as read, and endpoints they leave open
sta::redirect_string_begin
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set sdc_text [sta::redirect_string_end]
foreach line [split $sdc_text \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    judge $level sdc names [string trim $line]
  }
}
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_text -> count]} {
  judge $level constrained endpoints "$count unconstrained endpoints"
}

# macros and cells placed legally
if {[catch {check_placement} message]} {
  judge $level placement legal $message
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    judge $level macros [$inst getName] "not fixed"
  }
}

# every supply pin on a net, and each supply net a whole grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  judge $level grid pins "$open_supplies supply pins on no net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    judge $level grid [$net getName] $message
  }
}

# every signal net with two pins or more has wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  judge $level routing opens "$unrouted nets without wire"
}

# the router's violations at the end of the last route
set drc_report $::env(BUILD_DIR)/5_1_eco_drc.rpt
if {![file exists $drc_report]} {
  set drc_report $::env(BUILD_DIR)/5_route_drc.rpt
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$violations} {
  judge $level routing rules "$violations router violations"
}

# slack on extracted wires at each corner
set spef_name route_check
source $::env(FLOW_DIR)/extract.tcl
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < 0} {
  judge $level slack setup "setup [format %.3f $setup] ns"
}
if {$hold < 0} {
  judge $level slack hold "hold [format %.3f $hold] ns"
}
puts "route check $level: setup [format %.3f $setup] hold [format %.3f $hold], $violations router violations, $unrouted unrouted nets"

if {$failures ne {}} {
  puts "route check $level: [llength $failures] failures"
  exit 1
}
puts "route check $level: passed"
