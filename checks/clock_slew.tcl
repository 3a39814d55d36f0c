# ============================================================================
# clock_slew.tcl : slew at every pin of the clock trees
# ============================================================================

# Sourced by flat_timing.tcl into its session, after the timing reports.
set slew_report [open $reports/slew_${corner}_${mode}.txt w]
set passed 0
set failed 0

# ---------------------------------------------------------------- limits

# tightest -clock_path limit of each clock, as the constraints applied it
set slew_limits [dict create]
foreach entry $clock_path_limits {
  lassign $entry value clock_names
  foreach clock_name $clock_names {
    if {![dict exists $slew_limits $clock_name] || $value < [dict get $slew_limits $clock_name]} {
      dict set slew_limits $clock_name $value
    }
  }
}

# ---------------------------------------------------------------- tree pins

# buffers, inverters, gates, multiplexers and clock pins
set tree_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      lappend tree_pins $pin
    }
  }
}

# A pin in the tree of several clocks takes the tightest of their limits.
# Rise and fall are both held to it.
set information_limit $::env(CLOCK_SLEW_INFO_PS)
set records {}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  set clock_names [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  set limit ""
  foreach clock_name $clock_names {
    if {[dict exists $slew_limits $clock_name]} {
      set value [dict get $slew_limits $clock_name]
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  lappend records [list $slew $limit [join $clock_names ,] [get_full_name $pin] [get_property $pin is_register_clock]]
}
set records [lsort -real -decreasing -index 0 $records]

# ---------------------------------------------------------------- figures

puts $slew_report "clock tree slew, corner $corner, mode $mode"
if {[dict size $slew_limits]} {
  puts $slew_report "limits of the constraints (-clock_path): $slew_limits"
} else {
  puts $slew_report "The constraints set no -clock_path slew limit, so $information_limit ps (ASAP7 clock pins) is shown for information."
}
puts $slew_report "sinks_ps is the worst at the clock pins of registers, gates and SRAMs."
puts $slew_report ""
puts $slew_report [format "%-12s %7s %9s %9s %9s %7s %7s" clock pins worst_ps sinks_ps limit_ps over over_$information_limit]
set over_limit {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set clock_records [lsearch -all -inline -regexp -index 2 $records "(^|,)${clock_name}(,|\$)"]
  if {![llength $clock_records]} continue
  set over 0
  set over_information 0
  set sink_worst 0.0
  foreach record $clock_records {
    lassign $record slew limit clock_names name sink
    if {$sink && $slew > $sink_worst} {
      set sink_worst $slew
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
    }
    if {$slew > $information_limit} {
      incr over_information
    }
  }
  set limit [expr {[dict exists $slew_limits $clock_name] ? [dict get $slew_limits $clock_name] : "-"}]
  puts $slew_report [format "%-12s %7d %9.1f %9.1f %9s %7d %7d" $clock_name [llength $clock_records] \
    [lindex $clock_records 0 0] $sink_worst $limit $over $over_information]
}
foreach record $records {
  lassign $record slew limit
  if {$limit ne "" && $slew > $limit} {
    lappend over_limit $record
  }
}

puts $slew_report ""
puts $slew_report "highest slews"
foreach record [lrange $records 0 9] {
  lassign $record slew limit clock_names name
  puts $slew_report [format "  %7.1f  %-6s %-16s %s" $slew [expr {$limit eq "" ? "-" : $limit}] $clock_names $name]
}

# ---------------------------------------------------------------- verdicts

puts $slew_report ""
lassign [lindex $records 0] worst_slew worst_limit worst_clocks worst_name
verdict $slew_report clock_tree_pins [expr {[llength $records] > 0}] "[llength $records] pins in the clock trees"
if {[dict size $slew_limits]} {
  set detail "[llength $over_limit] pins over the -clock_path limit"
  if {[llength $over_limit]} {
    lassign [lindex $over_limit 0] slew limit clock_names name
    append detail [format ", worst %.1f ps against %s ps at %s" $slew $limit $name]
  }
  verdict $slew_report clock_slew [expr {![llength $over_limit]}] "$corner $mode: $detail"
} else {
  set worst [expr {[llength $records] ? [format "%.1f ps at %s" $worst_slew $worst_name] : "not measured"}]
  verdict $slew_report clock_slew [expr {[llength $records] > 0}] \
    "$corner $mode: no -clock_path limit is set, worst $worst"
}

# Where the tree was built to a limit of its own, every clock of the mode
# must carry at least that limit, so that a limit lost from the constraints
# fails instead of passing unmeasured.
if {[info exists ::env(CLOCK_SLEW_REQUIRED_PS)]} {
  set required $::env(CLOCK_SLEW_REQUIRED_PS)
  set clock_names [lmap clock [all_clocks] { get_name $clock }]
  set without {}
  foreach clock_name $clock_names {
    if {![dict exists $slew_limits $clock_name] || [dict get $slew_limits $clock_name] > $required} {
      lappend without $clock_name
    }
  }
  verdict $slew_report clock_slew_limit [expr {[llength $clock_names] > 0 && ![llength $without]}] \
    "$corner $mode: [llength $clock_names] clocks ([join $clock_names ,]),\
 without a -clock_path limit of $required ps or less: [expr {[llength $without] ? [join $without ,] : {none}}]"
}
puts $slew_report "$passed passed, $failed failed"
close $slew_report
