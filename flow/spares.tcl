# ============================================================================
# spares.tcl : spare cell islands, placed and fixed on the plan's grid
# ============================================================================

# Sourced by the floorplan stage once rows, taps, macros and pins stand.

set block [ord::get_db_block]
set db    [ord::get_db]

# Asynchronous-reset spare flops stand only where a level names islands for
# them.
if {![llength $spare_reset_islands]} {
  set spare_reset_flop {}
}

# ---------------------------------------------------------------- occupancy

# Free space is kept per row as a list of taken intervals in database units.
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}

set taken [dict create]
proc take {row_y x0 x1} {
  global taken
  dict lappend taken $row_y [list $x0 $x1]
}

# rows share one height and one origin in y
set row_base   [tcl::mathfunc::min {*}[lmap row $spare_rows {lindex $row 0}]]
set row_height [expr {[lindex $spare_rows 0 1] - [lindex $spare_rows 0 0]}]
proc take_box {x0 y0 x1 y1} {
  global row_base row_height
  set y [expr {$row_base + max(0, ($y0 - $row_base) / $row_height) * $row_height}]
  for {} {$y < $y1} {incr y $row_height} {
    if {$y + $row_height > $y0} {
      take $y $x0 $x1
    }
  }
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# hard blockages and the level's keep-out boxes
set keep_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box $spare_keep_out {
  lassign $box x0 y0 x1 y1
  lappend keep_boxes [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}
foreach box $keep_boxes {
  take_box {*}$box
}

# The free site nearest a point in one row, or an empty list.
proc nearest_site {row width x} {
  global taken
  lassign $row y0 y1 row_x0 row_x1 orient step
  set intervals [lsort -integer -index 0 [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]]
  set gaps {}
  set start $row_x0
  foreach interval $intervals {
    lassign $interval x0 x1
    if {$x0 > $start} {
      lappend gaps [list $start [expr {min($x0, $row_x1)}]]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < $row_x1} {
    lappend gaps [list $start $row_x1]
  }
  set best {}
  foreach gap $gaps {
    lassign $gap g0 g1
    set first [expr {$row_x0 + int(ceil(double($g0 - $row_x0) / $step)) * $step}]
    set last  [expr {$row_x0 + int(floor(double($g1 - $width - $row_x0) / $step)) * $step}]
    if {$last < $first} {
      continue
    }
    set wanted [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $step) * $step}]
    set site [expr {min(max($wanted, $first), $last)}]
    set cost [expr {abs($site + $width / 2 - $x)}]
    if {![llength $best] || $cost < [lindex $best 1]} {
      set best [list $site $cost]
    }
  }
  return $best
}

# ---------------------------------------------------------------- nets

proc spare_net {spec} {
  set block [ord::get_db_block]
  lassign $spec kind name
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no net on port $name for the spares"
    }
    return [$bterm getNet]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name for the spares"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "$name drives no net for the spares"
}

# ---------------------------------------------------------------- islands

# Islands stand at the middles of equal parts of each line of the grid.
set islands {}
foreach {line x0 y0 x1 y1 count} $spare_lines {
  for {set index 0} {$index < $count} {incr index} {
    set part [expr {($index + 0.5) / $count}]
    lappend islands "$line[expr {$index + 1}]" \
      [dbu [expr {$x0 + $part * ($x1 - $x0)}]] [dbu [expr {$y0 + $part * ($y1 - $y0)}]]
  }
}

# An island whose point falls on a macro, its halo or a keep-out box moves
# to the nearest point outside, so that its cells stay together.
set halo [dbu $macro_halo]
set avoid $keep_boxes
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend avoid [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
set core [$block getCoreArea]
set moved {}
foreach {island x y} $islands {
  foreach box $avoid {
    lassign $box x0 y0 x1 y1
    if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} {
      continue
    }
    set best {}
    foreach {cx cy} [list $x0 $y $x1 $y $x $y0 $x $y1] {
      set inside_core [expr {$cx >= [$core xMin] && $cx <= [$core xMax] && $cy >= [$core yMin] && $cy <= [$core yMax]}]
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$inside_core && ![inside_any $cx $cy $avoid] && (![llength $best] || $distance < [lindex $best 2])} {
        set best [list $cx $cy $distance]
      }
    }
    if {[llength $best]} {
      lassign $best x y
    }
  }
  lappend moved $island $x $y
}
set islands $moved

set map [open $reports/spares.txt w]
puts $map [format "%-18s %-26s %-10s %9s %9s %s" instance cell island x_um y_um clock]
set cells_placed 0

foreach {island x y} $islands {
  set clock [expr {[dict exists $spare_island_clocks $island] ? [dict get $spare_island_clocks $island] : $spare_default_clock}]
  set mix $spare_cells
  if {[lsearch -exact $spare_reset_islands $island] >= 0} {
    lappend mix $spare_reset_flop $spare_reset_count
  }
  lappend mix $spare_tie_low 1 $spare_tie_high 1

  set number 0
  set members {}
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name for the spares"
    }
    for {set i 0} {$i < $count} {incr i} {
      set best {}
      foreach row $spare_rows {
        lassign $row y0 y1
        set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
        if {$dy > [dbu 10.0] || ([llength $best] && $dy >= [lindex $best 1])} {
          continue
        }
        set site [nearest_site $row [$master getWidth] $x]
        if {[llength $site] && (![llength $best] || [lindex $site 1] + $dy < [lindex $best 1])} {
          set best [list $row [expr {[lindex $site 1] + $dy}] [lindex $site 0]]
        }
      }
      if {![llength $best]} {
        error "no free row within 10 um of island $island for $master_name"
      }
      lassign $best row cost site
      lassign $row y0 y1 row_x0 row_x1 orient
      set inst [odb::dbInst_create $block $master spare_${island}_$number]
      $inst setOrient $orient
      $inst setLocation $site $y0
      $inst setPlacementStatus FIRM
      take $y0 $site [expr {$site + [$master getWidth]}]
      lappend members $inst
      incr number
      incr cells_placed
    }
  }

  # inputs on the island's tie cells, set and reset inactive, clocks on the
  # clock of the logic beside the island, outputs open
  set low  [odb::dbNet_create $block spare_${island}_low]
  set high [odb::dbNet_create $block spare_${island}_high]
  set tie_low  [lindex $members end-1]
  set tie_high [lindex $members end]
  [$tie_low findITerm L] connect $low
  [$tie_high findITerm H] connect $high

  foreach inst [lrange $members 0 end-2] {
    set master_name [[$inst getMaster] getName]
    set inst_clock ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch -- [[$iterm getMTerm] getName] {
        CLK {
          set inst_clock [expr {$master_name eq $spare_reset_flop ? $spare_reset_clock : $clock}]
          $iterm connect [spare_net [dict get $spare_clocks $inst_clock]]
        }
        SETN {
          $iterm connect $high
        }
        RESETN {
          $iterm connect [spare_net $spare_reset_net]
        }
        default {
          $iterm connect $low
        }
      }
    }
    lassign [$inst getLocation] inst_x inst_y
    puts $map [format "%-18s %-26s %-10s %9.3f %9.3f %s" [$inst getName] $master_name $island \
      [microns $inst_x] [microns $inst_y] [expr {$inst_clock eq "" ? "-" : $inst_clock}]]
  }

  # Repair would give every tied pin a tie cell of its own, so the tie nets
  # are held.
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  foreach inst [lrange $members end-1 end] {
    lassign [$inst getLocation] inst_x inst_y
    puts $map [format "%-18s %-26s %-10s %9.3f %9.3f -" [$inst getName] [[$inst getMaster] getName] $island \
      [microns $inst_x] [microns $inst_y]]
  }
}
close $map

puts [format "spares: %d cells in %d islands" $cells_placed [expr {[llength $islands] / 3}]]
