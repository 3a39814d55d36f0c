# ============================================================================
# spare_check.tcl : spare cell islands of a final layout
# ============================================================================

set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS %-18s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL %-18s %s" $name $detail]
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# The first few items of a list, and how many there are in all.
proc examples {items {count 4}} {
  set shown [join [lrange $items 0 [expr {$count - 1}]] ", "]
  if {[llength $items] > $count} {
    append shown ", ... ([llength $items] in all)"
  }
  return $shown
}

# ---------------------------------------------------------------- inputs

set missing {}
foreach variable {LEVEL_CONFIG SPARE_DEF SPARE_SDC SPARE_REPORT SPARE_WORK PYTHON} {
  if {![info exists ::env($variable)]} {
    lappend missing "$variable not set"
  } elseif {$variable in {LEVEL_CONFIG SPARE_DEF SPARE_SDC} && ![file readable $::env($variable)]} {
    lappend missing "no file $::env($variable)"
  }
}
if {[llength $missing]} {
  verdict inputs 0 [join $missing ", "]
  finish
}

source $::env(LEVEL_CONFIG)

# A metal-only change names the spares that it used, which are then judged
# as connected and left out of the free spares.
set used_spares {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {![file readable $::env(SPARE_USED)]} {
    verdict inputs 0 "no file $::env(SPARE_USED)"
    finish
  }
  set channel [open $::env(SPARE_USED)]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend used_spares [lindex $line 0]
    }
  }
  close $channel
}

# A level without reset flops leaves these unset.
foreach {name value} {spare_reset_islands {} spare_reset_flop {} spare_reset_count 0
                      spare_island_clocks {} spare_keep_out {}} {
  if {![info exists $name]} {
    set $name $value
  }
}
set missing {}
foreach name {spare_cells spare_tie_low spare_tie_high spare_lines spare_distance spare_clocks
              spare_default_clock macro_halo} {
  if {![info exists $name]} {
    lappend missing $name
  }
}
if {[llength $spare_reset_islands] && ($spare_reset_flop eq "" || ![info exists spare_reset_clock]
                                       || ![info exists spare_reset_net])} {
  lappend missing "spare_reset_flop, spare_reset_clock or spare_reset_net"
}
if {[llength $missing]} {
  verdict inputs 0 "settings without [join $missing {, }]"
  finish
}

# ---------------------------------------------------------------- layout

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_LIB_FILES)] {
  read_liberty $lib
}
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set units [$block getDefUnits]

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ---------------------------------------------------------------- plan

# Islands and their mix in the order of the instance numbers, as the
# floorplan stage creates them.
set plan [dict create]
set island_clock [dict create]
foreach {line x0 y0 x1 y1 count} $spare_lines {
  for {set index 1} {$index <= $count} {incr index} {
    set island $line$index
    set mix {}
    foreach {master number} $spare_cells {
      lappend mix {*}[lrepeat $number $master]
    }
    if {$island in $spare_reset_islands} {
      lappend mix {*}[lrepeat $spare_reset_count $spare_reset_flop]
    }
    lappend mix $spare_tie_low $spare_tie_high
    dict set plan $island $mix
    dict set island_clock $island \
      [expr {[dict exists $spare_island_clocks $island] ? [dict get $spare_island_clocks $island] : $spare_default_clock}]
  }
}

# ---------------------------------------------------------------- islands complete

set found [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set found [$inst getName] $inst
  }
}

# members: island to its present spares, each with its planned master
set members [dict create]
set missing_islands {}
set absent {}
set wrong_cells {}
set planned_cells 0
dict for {island mix} $plan {
  dict set members $island {}
  set island_absent {}
  set index 0
  foreach master $mix {
    set name spare_${island}_$index
    incr planned_cells
    if {[dict exists $found $name]} {
      set inst [dict get $found $name]
      dict unset found $name
      dict lappend members $island [list $inst $master $index]
      if {[[$inst getMaster] getName] ne $master} {
        lappend wrong_cells "$name is [[$inst getMaster] getName], planned $master"
      }
    } else {
      lappend island_absent $name
    }
    incr index
  }
  if {![llength [dict get $members $island]]} {
    lappend missing_islands $island
  } else {
    lappend absent {*}$island_absent
  }
}
foreach island $spare_reset_islands {
  if {![dict exists $plan $island]} {
    lappend wrong_cells "reset island $island on no line"
  }
}

# Tie cells that repair split off an island's tie net are named after the
# spare that they feed, so they are told apart from other strays.
set repair_ties {}
set strays {}
dict for {name inst} $found {
  if {[regexp {^spare_.+_[0-9]+_[0-9]+$} $name]
      && [[$inst getMaster] getName] in [list $spare_tie_low $spare_tie_high]} {
    lappend repair_ties $name
  } else {
    lappend strays $name
  }
}
set outside [concat $repair_ties $strays]
set islands_found [expr {[dict size $plan] - [llength $missing_islands]}]
set detail "[dict size $plan] islands of $planned_cells cells planned, $islands_found found"
if {[llength $missing_islands]} {
  append detail ", missing [join $missing_islands { }]"
}
if {[llength $absent]} {
  append detail ", [llength $absent] cells absent ([examples $absent])"
}
if {[llength $wrong_cells]} {
  append detail ", off the mix: [examples $wrong_cells]"
}
append detail ", [llength $outside] spare_* instances outside the plan"
if {[llength $repair_ties]} {
  append detail " ([llength $repair_ties] tie cells that repair added, such as [lindex $repair_ties 0])"
}
if {[llength $strays]} {
  append detail " ([examples $strays])"
}
verdict islands_complete [expr {[dict size $plan] > 0 && ![llength $missing_islands] && ![llength $absent]
                                && ![llength $wrong_cells] && ![llength $outside]}] $detail

# ---------------------------------------------------------------- islands fixed

set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
}

# orientations that keep a cell's rails on those of its row
set row_orients {R0 {R0 MY} MX {MX R180} MY {MY R0} R180 {R180 MX}}

set loose {}
set off_row {}
set judged 0
dict for {island list} $members {
  foreach member $list {
    set inst [lindex $member 0]
    incr judged
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    set in_row 0
    if {[dict exists $rows_at [$box yMin]]} {
      foreach row [dict get $rows_at [$box yMin]] {
        lassign $row x0 x1 y1 step orient
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] == $y1
            && ([$box xMin] - $x0) % $step == 0
            && [$inst getOrient] in [dict get $row_orients $orient]} {
          set in_row 1
          break
        }
      }
    }
    if {!$in_row} {
      lappend off_row [$inst getName]
    }
  }
}
set detail "$judged spares, [llength $loose] not fixed"
if {[llength $loose]} {
  append detail " ([examples $loose])"
}
append detail ", [llength $off_row] off the rows and sites"
if {[llength $off_row]} {
  append detail " ([examples $off_row])"
}
verdict islands_fixed [expr {$judged > 0 && ![llength $loose] && ![llength $off_row]}] $detail

# ---------------------------------------------------------------- inputs tied

# The reset net is the port's net or an instance's output net. Once the
# ports are buffered, the reset reaches its flops through the port's input
# buffer, so the nets behind buffers on the port net are taken as well.
proc is_buffer {master_name} {
  global buffer_masters
  if {![dict exists $buffer_masters $master_name]} {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    dict set buffer_masters $master_name [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return [dict get $buffer_masters $master_name]
}
set buffer_masters [dict create]

proc reset_nets {spec} {
  set block [ord::get_db_block]
  lassign $spec kind name
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    set root [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  } else {
    set inst [$block findInst $name]
    set root [expr {$inst eq "NULL" || [output_iterm $inst] eq "NULL" ? "NULL" : [[output_iterm $inst] getNet]}]
  }
  if {$root eq "NULL"} {
    return {}
  }
  set nets [list $root]
  set frontier [list $root]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer [[$inst getMaster] getName]]} {
        continue
      }
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
        lappend nets [$output getNet]
        lappend frontier [$output getNet]
      }
    }
  }
  return $nets
}

set reset_nets {}
set wrong_nets {}
if {[llength $spare_reset_islands]} {
  set reset_nets [reset_nets $spare_reset_net]
  if {![llength $reset_nets]} {
    lappend wrong_nets "no net on $spare_reset_net"
  }
}

# Each island's tie nets are the nets on its own TIELO and TIEHI outputs.
proc tie_net {island index} {
  global found_by_index
  if {![dict exists $found_by_index $island $index]} {
    return NULL
  }
  set output [output_iterm [dict get $found_by_index $island $index]]
  return [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
}
set found_by_index [dict create]
dict for {island list} $members {
  foreach member $list {
    lassign $member inst master index
    dict set found_by_index $island $index $inst
  }
}

set tied 0
set open_inputs {}
set repair_tied {}
dict for {island list} $members {
  set mix [dict get $plan $island]
  set low  [tie_net $island [expr {[llength $mix] - 2}]]
  set high [tie_net $island [expr {[llength $mix] - 1}]]
  foreach member $list {
    lassign $member inst master index
    if {$index >= [llength $mix] - 2 || [$inst getName] in $used_spares} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      switch -- $pin {
        SETN    { set wanted [list $high] }
        RESETN  { set wanted $reset_nets }
        default { set wanted [list $low] }
      }
      if {$net ne "NULL" && $net in $wanted && "NULL" ni $wanted} {
        incr tied
      } elseif {$net eq "NULL"} {
        lappend open_inputs [pin_name $iterm]
      } else {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getName]
          }
        }
        if {$driver in $repair_ties} {
          lappend repair_tied "[pin_name $iterm] on $driver"
        } else {
          lappend wrong_nets "[pin_name $iterm] on [$net getName]"
        }
      }
    }
  }
}
set detail "$tied inputs on their own island's ties"
if {[llength $spare_reset_islands]} {
  set names [lmap net $reset_nets {$net getName}]
  append detail ", RESETN on [lindex $spare_reset_net 1] or behind its buffers ([examples $names])"
}
append detail ", [llength $open_inputs] on no net"
if {[llength $open_inputs]} {
  append detail " ([examples $open_inputs])"
}
if {[llength $repair_tied]} {
  append detail ", [llength $repair_tied] on tie cells that repair added ([examples $repair_tied 2])"
}
append detail ", [llength $wrong_nets] on other nets"
if {[llength $wrong_nets]} {
  append detail " ([examples $wrong_nets])"
}
verdict inputs_tied [expr {$tied > 0 && ![llength $open_inputs] && ![llength $repair_tied]
                           && ![llength $wrong_nets]}] $detail

# ---------------------------------------------------------------- outputs open

# A spare's output drives nothing. A tie output drives only the inputs of
# the other spares of its own island.
set outputs 0
set driving {}
dict for {island list} $members {
  set mix [dict get $plan $island]
  set island_inputs {}
  foreach member $list {
    lassign $member inst master index
    if {$index < [llength $mix] - 2} {
      lappend island_inputs $inst
    }
  }
  foreach member $list {
    lassign $member inst master index
    set tie [expr {$index >= [llength $mix] - 2}]
    if {[$inst getName] in $used_spares} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads {}
      foreach other [$net getITerms] {
        if {$other eq $iterm} {
          continue
        }
        if {!$tie || ![$other isInputSignal] || [$other getInst] ni $island_inputs} {
          lappend loads [pin_name $other]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads "port [$bterm getName]"
      }
      if {[llength $loads]} {
        lappend driving "[pin_name $iterm] drives [examples $loads 2]"
      }
    }
  }
}
set detail "$outputs outputs, [llength $driving] driving beyond their island"
if {[llength $driving]} {
  append detail " ([examples $driving 3])"
}
verdict outputs_open [expr {$outputs > 0 && ![llength $driving]}] $detail

# ---------------------------------------------------------------- used spares

# A used spare has every input on a net that a cell outside its island
# drives and its output on at least one load.
set used_lines {}
set badly_used {}
foreach name $used_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend badly_used "$name not found"
    continue
  }
  set inputs {}
  set output_loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      if {$net eq "NULL" || [regexp {^spare_.*_(low|high)$} [$net getName]]} {
        lappend badly_used "[pin_name $iterm] not connected"
      } else {
        lappend inputs "[[$iterm getMTerm] getName] [$net getName]"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr output_loads [expr {[llength [$net getITerms]] - 1}]
      set output_net [$net getName]
    }
  }
  if {!$output_loads} {
    lappend badly_used "$name drives nothing"
  } else {
    lappend used_lines "used $name [[$inst getMaster] getName] inputs [join $inputs {, }], output $output_net to $output_loads loads"
  }
}
foreach line $used_lines {
  puts $line
}
set detail [expr {[llength $used_spares] ? "[llength $used_lines] of [llength $used_spares] used spares connected" : "no spare used"}]
if {[llength $badly_used]} {
  append detail " ([examples $badly_used])"
}
verdict used_connected [expr {![llength $badly_used]}] $detail

# ---------------------------------------------------------------- flop clocks

# The timer propagates the functional mode's clocks through the built tree,
# and each spare flop must see exactly its planned clock.
set sdc_read [expr {![catch {read_sdc $::env(SPARE_SDC)} sdc_message]}]
set flops 0
set wrong_clocks {}
if {$sdc_read} {
  set_propagated_clock [all_clocks]
  dict for {island list} $members {
    foreach member $list {
      lassign $member inst master index
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        incr flops
        set planned [expr {$master eq $spare_reset_flop ? $spare_reset_clock : [dict get $island_clock $island]}]
        set pin [get_pins -quiet [pin_name $iterm]]
        set clocks [expr {$pin eq "" ? {} : [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]}]
        if {$clocks ne [list $planned]} {
          lappend wrong_clocks "[pin_name $iterm] on {[join $clocks { }]}, planned $planned"
        }
      }
    }
  }
  set detail "$flops flop clock pins, [llength $wrong_clocks] off their planned clock"
  if {[llength $wrong_clocks]} {
    append detail " ([examples $wrong_clocks 3])"
  }
} else {
  set detail "the constraints [file tail $::env(SPARE_SDC)] did not read: $sdc_message"
}
verdict flop_clocks [expr {$sdc_read && $flops > 0 && ![llength $wrong_clocks]}] $detail

# ---------------------------------------------------------------- spare distance

# The row points and spares go to the distance step, which gives for every
# kind its largest distance and the point where it stands.
set work $::env(SPARE_WORK)
file mkdir $work
set geometry [file join $work geometry.txt]
set channel [open $geometry w]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $channel [format "row %.4f %.4f %.4f %.4f" [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}
foreach box $spare_keep_out {
  puts $channel "keep [join $box { }]"
}
set kinds [dict keys $spare_cells]
dict for {island list} $members {
  foreach member $list {
    lassign $member inst master index
    if {$master in $kinds && [[$inst getMaster] getName] eq $master && [$inst getName] ni $used_spares} {
      puts $channel "spare $master [$inst getName] [join [centre $inst] { }]"
    }
  }
}
close $channel

set figures [dict create]
set unparsed {}
set points 0
set excluded 0
if {[catch {exec $::env(PYTHON) checks/spare_check.py distance --geometry $geometry 2>@1} output]} {
  lappend unparsed "the distance step failed: [lindex [split $output \n] end]"
} else {
  foreach line [split $output "\n"] {
    if {[regexp {^points ([0-9]+) ([0-9]+)$} $line -> points excluded]} {
      continue
    }
    if {[regexp {^kind (\S+) ([0-9]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) (\S+)$} $line -> kind count distance x y nearest]} {
      dict set figures $kind [list $count $distance $x $y $nearest]
      continue
    }
    lappend unparsed "unparsed line: $line"
  }
}

set figure_lines {}
set worst_kind ""
set worst 0.0
set over {}
foreach kind $kinds {
  if {![dict exists $figures $kind]} {
    lappend over "$kind has no figure"
    continue
  }
  lassign [dict get $figures $kind] count distance x y nearest
  lappend figure_lines [format "distance %-24s %3d spares %6.2f um at (%.2f, %.2f), nearest %s" $kind $count $distance $x $y $nearest]
  if {$distance > $spare_distance} {
    lappend over [format "%s %.2f um" $kind $distance]
  }
  if {$worst_kind eq "" || $distance > $worst} {
    set worst_kind $kind
    set worst $distance
  }
}

# Reset flops stand only beside the TAP, so they are held to its own flops.
# A fix of a TAP register rewires that register, so the island must be
# within reach of the nearest one.
set reset_detail ""
if {[llength $spare_reset_islands]} {
  set tap_x 0.0
  set tap_y 0.0
  set tap_flops 0
  set tap_places {}
  foreach inst [$block getInsts] {
    if {[string match u_tap.* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [centre $inst] x y
      set tap_x [expr {$tap_x + $x}]
      set tap_y [expr {$tap_y + $y}]
      lappend tap_places [list $x $y]
      incr tap_flops
    }
  }
  if {$tap_flops} {
    set tap_x [expr {$tap_x / $tap_flops}]
    set tap_y [expr {$tap_y / $tap_flops}]
    set reset_figures {}
    foreach island $spare_reset_islands {
      set x 0.0
      set y 0.0
      set count 0
      if {[dict exists $members $island]} {
        foreach member [dict get $members $island] {
          lassign $member inst master index
          if {$master eq $spare_reset_flop} {
            lassign [centre $inst] flop_x flop_y
            set x [expr {$x + $flop_x}]
            set y [expr {$y + $flop_y}]
            incr count
          }
        }
      }
      if {!$count} {
        lappend over "island $island has no reset flop"
        continue
      }
      set distance [expr {hypot($x / $count - $tap_x, $y / $count - $tap_y)}]
      set closest [tcl::mathfunc::min {*}[lmap place $tap_places {
        expr {hypot($x / $count - [lindex $place 0], $y / $count - [lindex $place 1])}}]]
      lappend reset_figures [format "%s %.2f um to the nearest TAP flop (%.2f um to their centroid)" \
        $island $closest $distance]
      if {$closest > $spare_distance} {
        lappend over [format "reset flops of %s %.2f um from the nearest TAP flop" $island $closest]
      }
    }
    set reset_detail [format ", reset flops from the centroid of %d TAP flops at (%.2f, %.2f): %s" \
      $tap_flops $tap_x $tap_y [join $reset_figures {, }]]
    lappend figure_lines [format "distance %-24s TAP flop centroid (%.2f, %.2f), %s" $spare_reset_flop $tap_x $tap_y \
      [join $reset_figures {, }]]
  } else {
    lappend over "no TAP flops (u_tap.*) for the reset flops"
  }
}

set detail "$points row points ($excluded in keep-outs left out), limit $spare_distance um"
if {$worst_kind ne ""} {
  lassign [dict get $figures $worst_kind] count distance x y nearest
  append detail [format ", worst %s %.2f um at (%.2f, %.2f)" $worst_kind $distance $x $y]
}
append detail $reset_detail
if {[llength $over] || [llength $unparsed]} {
  append detail ", [examples [concat $unparsed $over] 3]"
}
verdict spare_distance [expr {$points > 0 && [llength $figure_lines] && ![llength $over] && ![llength $unparsed]}] $detail
foreach line $figure_lines {
  puts $line
}

# ---------------------------------------------------------------- outside keep-outs

set keep_boxes {}
foreach box $spare_keep_out {
  lassign $box x0 y0 x1 y1
  lappend keep_boxes [list "keep-out ($x0, $y0, $x1, $y1)" [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
}
set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_boxes [list "blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr hard
  }
}
set halo [expr {round($macro_halo * $units)}]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_boxes [list "halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    incr macros
  }
}
set inside {}
dict for {island list} $members {
  foreach member $list {
    set inst [lindex $member 0]
    foreach keep $keep_boxes {
      if {[overlaps [$inst getBBox] {*}[lrange $keep 1 end]]} {
        lappend inside "[$inst getName] in [lindex $keep 0]"
      }
    }
  }
}
set detail "[llength $spare_keep_out] keep-out boxes, $macros macro halos of $macro_halo um, $hard hard blockages,\
 [llength $inside] spares inside"
if {[llength $inside]} {
  append detail " ([examples $inside 3])"
}
verdict outside_keep_out [expr {$judged > 0 && ![llength $inside]}] $detail

# ---------------------------------------------------------------- island table

set report [open $::env(SPARE_REPORT) w]
puts $report "spare islands of $::env(SPARE_DEF)"
puts $report ""
puts $report [format "%-10s %6s %9s %9s  %s" island cells x_um y_um clock]
dict for {island list} $members {
  set x 0.0
  set y 0.0
  foreach member $list {
    lassign [centre [lindex $member 0]] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  set clock [dict get $island_clock $island]
  if {$island in $spare_reset_islands} {
    append clock " $spare_reset_clock"
  }
  if {[llength $list]} {
    puts $report [format "%-10s %6d %9.2f %9.2f  %s" $island [llength $list] [expr {$x / [llength $list]}] \
      [expr {$y / [llength $list]}] $clock]
  } else {
    puts $report [format "%-10s %6d %9s %9s  %s" $island 0 - - $clock]
  }
}
puts $report ""
puts $report [expr {[llength $used_lines] ? [join $used_lines "\n"] : "no spare used"}]
puts $report ""
puts $report "largest distance from a row point to the nearest free spare of each kind"
foreach line $figure_lines {
  puts $report $line
}
close $report

finish
