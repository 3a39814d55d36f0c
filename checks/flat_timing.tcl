# ============================================================================
# flat_timing.tcl : both levels timed flat at one corner
# ============================================================================

set corner  $::env(TIMING_CORNER)
set mode    $::env(TIMING_MODE)
set reports $::env(REPORT_DIR)
set checks  [file dirname [info script]]
file mkdir $reports

set passed 0
set failed 0

proc verdict {channel name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts $channel [format "PASS %-16s %s" $name $detail]
  } else {
    incr failed
    puts $channel [format "FAIL %-16s %s" $name $detail]
  }
}

# ---------------------------------------------------------------- design

# Only this corner's Liberty is read, so that no figure mixes two corners.
# The SRAM macros have a typical view only, which stands in at both corners
# under the doubled derate of the constraints.
foreach lib [concat $::env(CORNER_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
set macro_names [lmap lib $::env(MACRO_LIB_FILES) { file rootname [file tail $lib] }]

# ---------------------------------------------------------------- parasitics and slew limits

# Drivers without parasitics are harmless only where nothing loads them,
# such as the unused outputs of full adders.
proc loaded_unannotated {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins $name]
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
      lappend unannotated $name
    }
  }
  return $unannotated
}

# Every clock-path slew limit that the constraints set is kept as it is
# applied, sourced files included, for the clock slew check.
set clock_path_limits {}
rename set_max_transition set_max_transition_applied
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
    set clocks [lmap object [lindex $args end] { get_name $object }]
    lappend ::clock_path_limits [list $value $clocks]
  }
  uplevel 1 [list set_max_transition_applied {*}$args]
}

# ---------------------------------------------------------------- partition alone

# A partition's own clock trees are held to the limit of its own
# constraints, with its own parasitics and without the top. Only the clock
# slew check runs, and the session ends after it.
if {[info exists ::env(TIMING_SCOPE)] && $::env(TIMING_SCOPE) eq "partition"} {
  read_verilog $::env(BLOCK_NETLIST)
  link_design $::env(BLOCK)
  read_spef $::env(BLOCK_SPEF)
  set unannotated [loaded_unannotated]
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers without parasitics: [lrange $unannotated 0 4]"
  }

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $checks/clock_slew.tcl
  exit
}

# ---------------------------------------------------------------- both levels

set summary [open $reports/flat_${corner}_${mode}.txt w]

read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN)

set block  $::env(BLOCK)
set copies [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]
if {![llength $copies]} {
  error "no instance of $block in $::env(DESIGN)"
}

read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(BLOCK_SPEF)
}
set unannotated [loaded_unannotated]

# ---------------------------------------------------------------- constraints

# Port budgets follow the mean arrival of the built tree, which here counts
# the registers of every partition copy as well as the top's own.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The partition's phasor SRAMs have a typical view only, like the FIFO
# SRAMs, and take the partition's doubled derate, which the top's
# constraints do not name because the top has none of them.
set sram_cells [get_lib_cells [lmap name $macro_names { string cat */ $name }]]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- mode pins

# The mode's values of test_mode and scan_en are set beside the modes in
# timing.mk, not taken from its constraints. scan_en must reach the scan
# enable of every scan flop and clock gate, and test_mode the test select
# of each clock multiplexer. Every load is read, because a case value set
# further down would leave the port right and its loads wrong.
set mode_loads [dict create \
  scan_en   [get_pins -hierarchical -filter "lib_pin_name == SE" *] \
  test_mode [get_pins -hierarchical *clk_mux.u_mux/B2]]

set case_lines {}
set case_faults {}
foreach setting $::env(MODE_CASE) {
  lassign [split $setting =] port value
  set port_value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
  set loads [dict get $mode_loads $port]
  set wrong {}
  foreach pin $loads {
    if {[sta::pin_sim_logic_value $pin] ne $value} {
      lappend wrong [get_full_name $pin]
    }
  }
  lappend case_lines [format "  %-10s %5s %5s %7d %7d  %s" $port $value $port_value [llength $loads] \
    [llength $wrong] [lrange $wrong 0 2]]
  if {$port_value ne $value || ![llength $loads] || [llength $wrong]} {
    lappend case_faults "$port=$port_value at the port, [llength $wrong] of [llength $loads] loads wrong"
  }
}
if {![llength $case_lines]} {
  lappend case_faults "no mode pins given"
}

# ---------------------------------------------------------------- clocked registers

# Every register, clock gate and SRAM must be reached by a clock of the
# mode. The clocks are counted by the pins that they reach.
set register_pins [all_registers -clock_pins]
set unclocked {}
set clock_counts [dict create]
foreach pin $register_pins {
  set clock_names [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  if {![llength $clock_names]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict incr clock_counts [join $clock_names ,]
}

with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
set unconstrained [lmap line [split $setup_text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set name
}]

# ---------------------------------------------------------------- path figures

# level of a pin: the partition copy that holds it, or the top
proc level_of {name} {
  set head [lindex [split $name /] 0]
  expr {$head in $::copies ? $head : "top"}
}

# {worst total failing path}: worst slack, negative sum and failing
# endpoint count in ps, over the worst path of each endpoint, and the ends
# of the worst path
proc slack_figures {delay args} {
  set worst ""
  set total 0.0
  set failing 0
  set path "-"

  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 {*}$args]
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack {*}$args]
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set path "[get_full_name [$path_end startpoint]] -> [get_full_name [$path_end endpoint]]"
    }
  }
  list $worst $total $failing $path
}

proc slack_text {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

puts $summary "flat timing of $::env(DESIGN) with [llength $copies] copies of $block, corner $corner, mode $mode"
puts $summary "cells: [llength $::env(CORNER_LIB_FILES)] Liberty files of the corner, macros: $macro_names (typical view, derate 0.90/1.10)"
puts $summary ""
puts $summary "mode pins, as given for the mode and as read at the port and its loads"
puts $summary [format "  %-10s %5s %5s %7s %7s  %s" port given port loads wrong "first wrong loads"]
puts $summary [join $case_lines "\n"]
puts $summary ""
puts $summary "register, clock gate and SRAM clock pins by the clocks that reach them"
dict for {clock_names count} $clock_counts {
  puts $summary [format "  %-24s %7d" $clock_names $count]
}
puts $summary [format "  %-24s %7d  %s" none [llength $unclocked] [lrange $unclocked 0 4]]
puts $summary "unconstrained endpoints: [llength $unconstrained] [lrange $unconstrained 0 4]"
puts $summary ""
puts $summary [format "%-6s %9s %11s %8s" check wns_ps tns_ps failing]
foreach {check delay} {setup max hold min} {
  lassign [slack_figures $delay] worst total failing
  set figures($check) [list $worst $total $failing]
  puts $summary [format "%-6s %9s %11.1f %8d" $check [slack_text $worst] $total $failing]
}

# ---------------------------------------------------------------- worst paths

# Each endpoint's worst path, lowest slack first, with the levels that it
# passes through.
foreach {check delay} {setup max hold min} {
  puts $summary ""
  puts $summary "worst endpoints, $check"
  puts $summary [format "  %9s  %-14s %-26s %s" slack_ps group levels "startpoint -> endpoint"]
  set ends [find_timing_paths -path_delay $delay -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap path_end $ends { list [$path_end slack] $path_end }]]
  foreach item [lrange $ranked 0 9] {
    set path_end [lindex $item 1]
    set levels {}
    foreach pin [[$path_end path] pins] {
      set level [level_of [get_full_name $pin]]
      if {$level ni $levels} {
        lappend levels $level
      }
    }
    puts $summary [format "  %9.1f  %-14s %-26s %s -> %s" [expr {[$path_end slack] * 1e12}] \
      [$path_end path_group_name] [join [lsort $levels] ,] \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
  }
}

# ---------------------------------------------------------------- partition boundary

# Paths into a copy pass its input pins, paths out of it its output pins.
# A path between two copies counts once for each.
puts $summary ""
puts $summary "paths across the partition boundary"
puts $summary [format "  %-12s %-4s %-6s %9s %11s %8s  %s" copy way check wns_ps tns_ps failing "worst path"]
set boundary_pins {}
foreach copy $copies {
  foreach {way direction} {in input out output} {
    set pins [get_pins $copy/* -filter "direction == $direction"]
    lappend boundary_pins {*}$pins
    foreach {check delay} {setup max hold min} {
      lassign [slack_figures $delay -through $pins] worst total failing path
      puts $summary [format "  %-12s %-4s %-6s %9s %11.1f %8d  %s" $copy $way $check [slack_text $worst] $total $failing $path]
      if {$worst ne "" && (![info exists crossing($check)] || $worst < [lindex $crossing($check) 0])} {
        set crossing($check) [list $worst $copy $way]
      }
    }
  }
}

# The scan ports hold the adjacent-block budgets outside shift mode and
# would hide every functional crossing, so these are also given without them.
puts $summary ""
puts $summary "paths across the partition boundary, scan ports left out"
puts $summary [format "  %-4s %-6s %9s %11s %8s  %s" way check wns_ps tns_ps failing "worst path"]
foreach {way direction} {in input out output} {
  set pins {}
  foreach copy $copies {
    foreach pin [get_pins $copy/* -filter "direction == $direction"] {
      if {![string match scan_* [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
  }
  foreach {check delay} {setup max hold min} {
    lassign [slack_figures $delay -through $pins] worst total failing path
    puts $summary [format "  %-4s %-6s %9s %11.1f %8d  %s" $way $check [slack_text $worst] $total $failing $path]
  }
}

# ---------------------------------------------------------------- full paths

set paths $reports/flat_${corner}_${mode}_paths.txt
file delete $paths
foreach delay {max min} {
  report_checks -path_delay $delay -sort_by_slack -fields {slew cap fanout} -digits 1 >> $paths
  report_checks -path_delay $delay -through $boundary_pins -sort_by_slack -fields {slew cap fanout} -digits 1 >> $paths
}

# ---------------------------------------------------------------- verdicts

puts $summary ""
set case_detail [expr {[llength $case_faults] ? [join $case_faults ", "] : "held at the ports and every load"}]
verdict $summary mode_case [expr {![llength $case_faults]}] "$mode: $::env(MODE_CASE), $case_detail"
verdict $summary clocked [expr {[llength $register_pins] > 0 && ![llength $unclocked]}] \
  "$mode: [llength $register_pins] register clock pins, [llength $unclocked] reached by no clock [lrange $unclocked 0 4]"
verdict $summary parasitics [expr {![llength $unannotated]}] \
  "[llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 4]"
foreach check {setup hold} {
  lassign $figures($check) worst total failing
  set where ""
  if {[info exists crossing($check)]} {
    lassign $crossing($check) crossing_worst copy way
    set where ", worst across the boundary [slack_text $crossing_worst] ps ($copy $way)"
  }
  verdict $summary flat_$check [expr {$worst ne "" && $worst >= 0}] \
    "$corner $mode: WNS [slack_text $worst] ps, TNS [format %.1f $total] ps, $failing failing endpoints$where"
}
puts $summary "$passed passed, $failed failed"
close $summary

# ---------------------------------------------------------------- clock checks

source $checks/clock_slew.tcl
if {$mode eq $::env(CLOCK_TREE_MODE)} {
  source $checks/clock_tree.tcl
}
