# ============================================================================
# view_compare.tcl : top timing view against flat timing at its ports
# ============================================================================

# Run once flat, on the netlists and parasitics of both levels, and once on
# the view alone. The second session compares its figures with the first's.
set side    $::env(COMPARE_SIDE)
set corner  $::env(COMPARE_CORNER)
set output  $::env(COMPARE_DIR)
set design  $::env(DESIGN)
file mkdir $output

# Every figure of the view must lie within this many ps of flat timing.
set tolerance_ps $::env(COMPARE_TOLERANCE_PS)

# ---------------------------------------------------------------- ports

# interface, port, clock; a few ports of each interface, first and last bits
set inputs {
  ingress   ing0_valid      clk
  ingress   ing1_sos        clk
  ingress   ing2_data[0]    clk
  ingress   ing3_data[63]   clk
  egress    eg0_ready       clk
  egress    eg7_ready       clk
  register  reg_req         reg_clk
  register  reg_we          reg_clk
  register  reg_addr[0]     reg_clk
  register  reg_wdata[31]   reg_clk
  tap       tdi             tck
  tap       tms             tck
}
set outputs {
  ingress   ing0_ready      clk
  ingress   ing3_ready      clk
  egress    eg0_valid       clk
  egress    eg3_tag[4]      clk
  egress    eg7_data[31]    clk
  rotation  rot_valid       clk
  rotation  rot_carrier[1]  clk
  rotation  rot_shift[0]    clk
  rotation  rot_shift[111]  clk
  register  reg_ack         reg_clk
  register  reg_rdata[0]    reg_clk
  register  reg_rdata[31]   reg_clk
  tap       tdo             tck
}
set clocks {clk reg_clk tck}

# ---------------------------------------------------------------- design

if {$side eq "flat"} {
  foreach lib [concat $::env(CORNER_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
  read_verilog $::env(BLOCK_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design $design

  read_spef $::env(TOP_SPEF)
  set copies [lmap cell [get_cells -filter "ref_name == $::env(BLOCK)" *] { get_full_name $cell }]
  if {![llength $copies]} {
    error "no instance of $::env(BLOCK) in $design"
  }
  foreach copy $copies {
    read_spef -path $copy $::env(BLOCK_SPEF)
  }
} else {
  read_liberty $::env(VIEW_LIB)

  # The view is timed inside a wrapper that has the top's ports and one
  # instance of the view, so that the constraints name the same ports.
  set netlist [open $::env(TOP_NETLIST)]
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction $range $name]
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $netlist
  if {![llength $declarations]} {
    error "no ports found in $::env(TOP_NETLIST)"
  }

  set names [lmap declaration $declarations { lindex $declaration 2 }]
  set wrapper [open $output/${design}_view_$corner.v w]
  puts $wrapper "module ${design}_view ([join $names {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $wrapper "  $direction $range$name;"
  }
  puts $wrapper "  $design u_view ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  read_verilog $output/${design}_view_$corner.v
  link_design ${design}_view
}

# ---------------------------------------------------------------- constraints

# The views' own constraints on both sides, and every compared port timed
# from or to its clock's edge with no external delay.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
foreach {interface port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {interface port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}

# ---------------------------------------------------------------- figures

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Setup and hold as the view's checks give them: the data delay from the
# port, less the clock's delay to the capturing register, plus its check.
# The worst over every endpoint and capturing clock counts.
proc input_figures {port} {
  set figures {}
  foreach {name delay} {setup max hold min} {
    set value -
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1000 \
        -endpoint_path_count 1] {
      set window [expr {[$path_end data_required_time] - [$path_end target_clk_time]}]
      set check [expr {$delay eq "max" ? [$path_end data_arrival_time] - $window : $window - [$path_end data_arrival_time]}]
      if {$value eq "-" || $check * 1e12 > $value} {
        set value [ps $check]
      }
    }
    lappend figures $name $value
  }
  return $figures
}

# Clock-to-output from the edge that launches, rising or falling, latest
# and earliest.
proc output_figures {port clock} {
  set fall_time [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set figures {}
  foreach {name delay} {output_max max output_min min} {
    set value -
    foreach {edge launch} [list -rise_from 0.0 -fall_from $fall_time] {
      foreach path_end [find_timing_paths $edge [get_clocks $clock] -to [get_ports $port] -path_delay $delay \
          -group_path_count 1000 -endpoint_path_count 1] {
        set arrival [expr {[$path_end data_arrival_time] * 1e12 - $launch}]
        if {$value eq "-" || ($delay eq "max" && $arrival > $value) || ($delay eq "min" && $arrival < $value)} {
          set value [format %.1f $arrival]
        }
      }
    }
    lappend figures $name $value
  }
  return $figures
}

# Earliest and latest rising arrival of a clock at register and macro clock
# pins. Registers behind an inverted clock are counted apart.
proc flat_latency {clock} {
  with_output_to_variable text {report_clock_latency -clocks [get_clocks $clock] -digits 1}
  set figures {}
  foreach {block kind} {"rise -> rise" latency "fall -> rise" latency_inverted} {
    set lines [lindex [regexp -inline "$block\n(.*?)\n\n" "$text\n\n"] 1]
    if {[regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $lines -> early late]} {
      lappend figures ${kind}_min $early ${kind}_max $late
    }
  }
  return $figures
}

# The view's clock tree arcs give the same at a clock pin, at zero input
# slew. The layout tool reports only one of the two senses for such a pin,
# so the arcs are read from the view's text: positive unate for registers
# on the rising edge, negative unate for those behind an inverted clock.
proc view_latency {path pin} {
  set file [open $path]
  set text [read $file]
  close $file
  set figures {}
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $path"
  }
  set body [string range $text $start [expr {[string first "\n    pin(" $text $start] - 1}]]
  foreach group [regexp -all -inline {timing\(\) \{.*?\n      \}} $body] {
    if {![regexp {timing_type : (min|max)_clock_tree_path;} $group -> bound]} continue
    if {![regexp {timing_sense : (\w+);} $group -> sense]
        || ![regexp {cell_rise\((\w+)\) \{\s*values\("([-0-9.]+)[,"]} $group -> template value]
        || ![regexp [format {lu_table_template\(%s\) \{[^\}]*?index_1\("([-0-9.]+)[,"]} $template] $text -> first_slew]} {
      error "clock tree arc of $pin not understood in $path"
    }
    if {$first_slew != 0} {
      error "clock tree table $template of $pin starts at slew $first_slew, not 0"
    }
    set kind [expr {$sense eq "negative_unate" ? "latency_inverted" : "latency"}]
    lappend figures ${kind}_$bound [format %.1f $value]
  }
  return $figures
}

proc latency_figures {clock} {
  global side
  if {$side eq "flat"} {
    set figures [flat_latency $clock]
  } else {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    set figures [view_latency $::env(VIEW_LIB) $port]
  }
  if {![llength $figures]} {
    return {latency_min - latency_max -}
  }
  return $figures
}

set table [open $output/figures_${side}_$corner.tsv w]
puts $table "# $design $side corner $corner"
foreach {interface port clock} $inputs {
  foreach {name value} [input_figures $port] {
    puts $table [join [list $interface $port $clock $name $value] \t]
  }
}
foreach {interface port clock} $outputs {
  foreach {name value} [output_figures $port $clock] {
    puts $table [join [list $interface $port $clock $name $value] \t]
  }
}
foreach clock $clocks {
  foreach {name value} [latency_figures $clock] {
    puts $table [join [list clock $clock $clock $name $value] \t]
  }
}
close $table

# ---------------------------------------------------------------- comparison

# A figure that one side lacks counts as off, so a port that the view
# leaves out fails.
proc read_figures {path} {
  set figures {}
  set file [open $path]
  gets $file header
  while {[gets $file line] >= 0} {
    lassign [split $line \t] interface port clock name value
    dict set figures [list $interface $port $clock $name] $value
  }
  close $file
  list $header $figures
}

if {$side eq "view"} {
  lassign [read_figures $::env(FLAT_FIGURES)] flat_header flat
  lassign [read_figures $output/figures_view_$corner.tsv] view_header view

  set report [open $output/compare_$corner.txt w]
  puts $report "view [file tail $::env(VIEW_LIB)] against flat timing, corner $corner, tolerance $tolerance_ps ps"
  puts $report "flat side: [string range $flat_header 2 end]"
  puts $report ""
  puts $report [format "%-9s %-15s %-8s %-20s %9s %9s %8s  %s" interface port clock figure flat_ps view_ps diff_ps ""]

  set off {}
  set keys [dict keys $flat]
  foreach key [dict keys $view] {
    if {$key ni $keys} {
      lappend keys $key
    }
  }
  foreach key $keys {
    lassign $key interface port clock name
    set flat_value [expr {[dict exists $flat $key] ? [dict get $flat $key] : "-"}]
    set view_value [expr {[dict exists $view $key] ? [dict get $view $key] : "-"}]
    if {$flat_value eq "-" || $view_value eq "-"} {
      set difference -
      set state missing
    } else {
      set difference [format %.1f [expr {$view_value - $flat_value}]]
      set state [expr {abs($difference) <= $tolerance_ps ? "within" : "off"}]
    }
    if {$state ne "within"} {
      dict lappend off $interface "$port $name"
    }
    puts $report [format "%-9s %-15s %-8s %-20s %9s %9s %8s  %s" $interface $port $clock $name \
      $flat_value $view_value $difference $state]
  }

  puts $report ""
  set passed 0
  set failed 0
  foreach interface {ingress egress rotation register tap clock} {
    set count [llength [lsearch -all -index 0 $keys $interface]]
    set wrong [expr {[dict exists $off $interface] ? [dict get $off $interface] : {}}]
    if {$count && ![llength $wrong]} {
      incr passed
      puts $report [format "PASS %-14s %d figures within %s ps of flat timing" view_$interface $count $tolerance_ps]
    } else {
      incr failed
      puts $report [format "FAIL %-14s %d of %d figures off by more than %s ps or missing: %s" view_$interface \
        [llength $wrong] $count $tolerance_ps [join [lrange $wrong 0 3] ", "]]
    }
  }
  puts $report "$passed passed, $failed failed"
  close $report
}
