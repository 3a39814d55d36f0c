# ============================================================================
# clock_eco.tcl : clock buffers moved on the routed database
# ============================================================================

# Each buffer that the ECO's settings name in clock_eco_moves is moved
# to its target and legalized there, with every other cell held in place.
# Only the nets on the moved buffers lose their wires and are routed again;
# every other wire and cell of the routed database stays as it was.

source flow/session.tcl
source flow/reports.tcl
source flow/corners.tcl
source $::env(FINISH_CONFIG)
source [regsub {\.cfg\.tcl$} $::env(LEVEL_CONFIG) .clock_eco.cfg.tcl]

set ::clock_tree_built 1
open_corners route
set_propagated_clock [all_clocks]
keep_port_nets 1

set block [ord::get_db_block]
set signal_range [join $route_signal_layers -]
set_routing_layers -signal $signal_range -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment $signal_range $route_adjustment

if {![info exists clock_eco_moves] || ![llength $clock_eco_moves]} {
  error "clock_eco: the settings name no clock_eco_moves"
}

# ---------------------------------------------------------------- places

# places of all cells before the moves, to prove that no other cell moves
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set places [$inst getName] [$inst getLocation]
    }
  }
  return $places
}

remove_fillers
set start_places [cell_places]

# ---------------------------------------------------------------- moves

global_route -start_incremental

set moved {}
set touched [dict create]
foreach {name x y} $clock_eco_moves {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock_eco: no cell $name"
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    error "clock_eco: $name is not a buffer on a clock net"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
  lassign [$inst getLocation] from_x from_y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend moved $name
  puts [format "clock_eco: %s from (%.2f, %.2f) to (%.2f, %.2f) before legalization" \
    $name [microns $from_x] [microns $from_y] $x $y]
}

# Every other cell is locked while the moved buffers are legalized.
set held [dict create]
foreach inst [$block getInsts] {
  if {[$inst getName] ni $moved} {
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}

set report [open $reports/clock_eco_moves.txt w]
puts $report "clock buffers moved on the routed database"
set shifted {}
dict for {name place} [cell_places] {
  if {$name ni $moved && $place ne [dict get $start_places $name]} {
    lappend shifted $name
  }
}
foreach name $moved {
  lassign [dict get $start_places $name] from_x from_y
  lassign [[$block findInst $name] getLocation] to_x to_y
  puts $report [format "  %-34s (%.2f, %.2f) -> (%.2f, %.2f)" $name \
    [microns $from_x] [microns $from_y] [microns $to_x] [microns $to_y]]
}
puts $report "other cells moved: [llength $shifted]"
close $report
if {[llength $shifted]} {
  error "clock_eco: cells other than the moved buffers moved: [lrange $shifted 0 9]"
}

# ---------------------------------------------------------------- routing

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "clock_eco: wires of [dict size $touched] nets cleared: [join [dict keys $touched] {, }]"
global_route -end_incremental

detailed_route -output_drc $reports/clock_eco_drc.rpt \
  -bottom_routing_layer [lindex $route_signal_layers 0] \
  -top_routing_layer [lindex $route_signal_layers 1] -verbose 1

# ---------------------------------------------------------------- fill

filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------- reports

set markers 0
if {[file exists $reports/clock_eco_drc.rpt]} {
  set handle [open $reports/clock_eco_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $handle
}
set report [open $reports/clock_eco_drc_count.txt w]
puts $report "router markers $markers"
close $report

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/clock_eco.spef
read_spef $build/clock_eco.spef
report_stage_timing clock_eco
report_clock_tree clock_eco

save_stage clock_eco
