# ============================================================================
# place.tcl : timing-driven placement, repair and legalization
# ============================================================================

source flow/session.tcl

open_stage scan_stitch

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ---------------------------------------------------------------- placement

# Where a level asks for it, the cells that the first placement put in a
# crowded box are padded by some sites on both sides, so that the placement
# below spreads them.
if {[info exists padding_boxes]} {
  foreach {x0 y0 x1 y1 sites} $padding_boxes {
    set padded {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [dbu $x0] && $x < [dbu $x1] && $y >= [dbu $y0] && $y < [dbu $y1]} {
        lappend padded [$inst getName]
      }
    }
    set_placement_padding -instances [get_cells $padded] -left $sites -right $sites
    puts "placement: [llength $padded] cells padded by $sites sites in ($x0, $y0) to ($x1, $y1)"
  }
}

global_placement -timing_driven -incremental -density $place_density

# The partial blockages served global placement only. The taps under them
# would fail the legalizer's check.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# ---------------------------------------------------------------- repair

estimate_parasitics -placement
buffer_ports
keep_port_nets
repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ---------------------------------------------------------------- legalization

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports

estimate_parasitics -placement
report_worst_slack -max           > $reports/place_wns.txt
report_tns                        >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/place_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/place_worst_path.txt
report_design_area                > $reports/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# worst and total negative slack of each clock
set report [open $reports/place_clocks.txt w]
puts $report [format "%-10s %9s %11s %9s" clock wns_ps tns_ps failing]
foreach clock [all_clocks] {
  set ends [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst ne ""} {
    puts $report [format "%-10s %9.1f %11.1f %9d" [get_name $clock] $worst $total $failing]
  }
}
close $report

# worst paths with their start, end and logic depth
set ranked {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
  lappend ranked [list [$path_end slack] $path_end]
}

set report [open $reports/place_paths.txt w]
puts $report [format "%9s %6s  %-48s %s" slack_ps levels start end]
foreach item [lrange [lsort -real -index 0 $ranked] 0 19] {
  set path_end [lindex $item 1]
  set ends [list [[$path_end startpoint] instance] [[$path_end endpoint] instance]]
  set gates {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ni $ends && $inst ni $gates} {
      lappend gates $inst
    }
  }
  puts $report [format "%9.1f %6d  %-48s %s" [expr {[$path_end slack] * 1e12}] \
    [llength $gates] [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $report

# cells by kind and threshold flavour
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 taps 0 R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  }
  if {[string match *DFF* $name] || [string match SDF* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[string match BUF* $name]} {
    dict incr counts buffers
  }
  if {[string match INV* $name]} {
    dict incr counts inverters
  }
}
set report [open $reports/place_cells.txt w]
dict for {key value} $counts {
  puts $report [format "%-12s %7d" $key $value]
}
puts $report [format "%-12s %7.1f %%" slvt_share [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]
close $report

save_stage place
write_verilog $build/place.v
