# ============================================================================
# ir_drop.tcl : static drop of one level's grid at peak power
# ============================================================================

set level  $::env(IR_LEVEL)
set output $::env(IR_OUTPUT)
set scale  $::env(IR_SCALE)
set supply $::env(IR_SUPPLY)
file mkdir $output

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(IR_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set items [open $output/items.tsv w]
proc item {name status text} {
  puts $::items "$name\t$status\t$text"
  puts "$status $name $text"
}

# ---------------------------------------------------------------- layer resistance

# The solver reads each layer's sheet resistance and each cut's resistance
# from the technology. The kit's parasitic settings give them per um of a
# minimum-width wire (kOhm) and per cut, so a layer's sheet resistance is
# that value times its minimum width.
set tech [ord::get_db_tech]
set rc [read [open $::env(PLATFORM_DIR)/setRC.tcl]]
set sheets 0
foreach {match kind name kohms} [regexp -all -inline {set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc] {
  set layer [$tech findLayer $name]
  if {$kind eq "layer"} {
    $layer setResistance [expr {$kohms * 1e3 * [$layer getWidth] / double($dbu)}]
  } else {
    $layer setResistance [expr {$kohms * 1e3}]
  }
  incr sheets
}
if {$sheets < 15} {
  error "only $sheets layer and cut resistances in the kit's parasitic settings"
}

# The kit gives M8, M9 and V9 none. M8 and M9 take the extraction rules'
# values at their minimum width of 0.04 um, 0.338 and 0.356 ohm per square,
# and V9 that of V8.
[$tech findLayer M8] setResistance 0.338
[$tech findLayer M9] setResistance 0.356
[$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ---------------------------------------------------------------- power

# The table gives each instance's power at 1x, and the currents are scaled
# here, so the voltage files and maps hold the drop at the scaled power.
set names {}
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}

set table [open $::env(IR_POWER)]
gets $table
set listed  {}
set missing {}
set wrong   {}
set total   0.0
set bases   {measured 0.0 macro 0.0 block 0.0}
while {[gets $table line] >= 0} {
  lassign [split $line \t] name master watts basis
  dict set listed $name 1
  if {![dict exists $names $name]} {
    lappend missing $name
    continue
  }
  set inst [dict get $names $name]
  if {[[$inst getMaster] getName] ne $master} {
    lappend wrong $name
    continue
  }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts * $scale}]
    set total [expr {$total + $watts}]
    dict set bases $basis [expr {[dict get $bases $basis] + $watts}]
  }
}
close $table

set unlisted {}
dict for {name inst} $names {
  if {![dict exists $listed $name]} {
    lappend unlisted $name
  }
}

set faults [expr {[llength $missing] + [llength $wrong] + [llength $unlisted]}]
item power [expr {$faults == 0 ? "PASS" : "FAIL"}] [format \
  "%.3f mW at 1x over %d instances, %d listed but not placed, %d of another cell, %d placed but not listed %s" \
  [expr {$total * 1e3}] [dict size $names] [llength $missing] [llength $wrong] [llength $unlisted] \
  [join [lrange [concat $missing $wrong $unlisted] 0 2] ", "]]

set figures [open $output/figures.tsv w]
puts $figures "power_mw\t[expr {$total * 1e3}]"
dict for {basis watts} $bases {
  puts $figures "power_${basis}_mw\t[expr {$watts * 1e3}]"
}
puts $figures "scale\t$scale"
puts $figures "supply_v\t$supply"

# ---------------------------------------------------------------- sources

# The partition is fed at its supply pins, as its parent feeds it. The top is
# fed at its bumps alone, each a square of the pad size on M9 at the place
# that the grid stage wrote. A bump counts only where a pad of its net lies
# on that square, so a lost pad is not fed through its strap.
set sources {VDD {} VSS {}}
if {[info exists ::env(IR_BUMPS)]} {
  source $::env(IR_CONFIG)

  set die [$block getDieArea]
  if {[info exists bump_origin]} {
    lassign $bump_origin bump_x bump_y
  } else {
    set bump_x $bump_margin
    set bump_y $bump_margin
  }
  if {[info exists bump_counts]} {
    lassign $bump_counts columns rows
  } else {
    set columns [expr {int(([$die dx] / double($dbu) - 2 * $bump_margin) / $bump_pitch) + 1}]
    set rows    [expr {int(([$die dy] / double($dbu) - 2 * $bump_margin) / $bump_pitch) + 1}]
  }
  set pattern {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      lappend pattern [format "%s %.3f %.3f" $net \
        [expr {$bump_x + $i * $bump_pitch}] [expr {$bump_y + $j * $bump_pitch}]]
    }
  }

  set report [open $::env(IR_BUMPS)]
  gets $report
  set written {}
  while {[gets $report line] >= 0} {
    if {[llength $line] == 3} {
      lassign $line net x y
      lappend written [format "%s %.3f %.3f" $net $x $y]
    }
  }
  close $report

  set layer [[ord::get_db_tech] findLayer M9]
  set pads {VDD {} VSS {}}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          dict lappend pads $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set half   [expr {round($bump_pad * $dbu / 2)}]
  set placed 0
  set lost   {}
  foreach bump $written {
    lassign $bump net x y
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    set found 0
    foreach pad [dict get $pads $net] {
      lassign $pad x0 y0 x1 y1
      if {$x0 < $cx + $half && $x1 > $cx - $half && $y0 < $cy + $half && $y1 > $cy - $half} {
        set found 1
        break
      }
    }
    if {$found} {
      dict lappend sources $net [list $x $y]
      incr placed
    } else {
      lappend lost "$net ($x, $y)"
    }
  }

  set off 0
  foreach bump $written {
    if {[lsearch -exact $pattern $bump] < 0} {
      incr off
    }
  }
  set unlisted [expr {[llength $pattern] - ([llength $written] - $off)}]
  set status [expr {$off == 0 && $unlisted == 0 && [llength $lost] == 0 ? "PASS" : "FAIL"}]
  item bumps $status [format \
    "%d of %d bumps of the %.0f um checkerboard are fed (VDD %d, VSS %d), %d listed off it, %d not listed, without a pad: %s" \
    $placed [llength $pattern] $bump_pitch [llength [dict get $sources VDD]] [llength [dict get $sources VSS]] \
    $off $unlisted [join [lrange $lost 0 3] ", "]]

  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set file [open $output/$net.vsrc w]
    foreach place [dict get $sources $net] {
      puts $file [format "%.3f,%.3f,%.3f,%s" {*}$place $bump_pad $volts]
    }
    close $file
  }
} else {
  foreach net {VDD VSS} {
    set shapes 0
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        incr shapes [llength [$bpin getBoxes]]
      }
    }
    item sources/$net [expr {$shapes > 0 ? "PASS" : "FAIL"}] "fed at its $shapes supply pin shapes"
  }
}

# ---------------------------------------------------------------- analysis

foreach net {VDD VSS} {
  set feed {}
  if {[info exists ::env(IR_BUMPS)]} {
    set feed [list -vsrc $output/$net.vsrc]
  }
  analyze_power_grid -net $net -voltage_file $output/$net.csv {*}$feed
}

# ---------------------------------------------------------------- layout for the maps

set layout [open $output/layout.tsv w]
set die [$block getDieArea]
puts $layout [join [list die $level - {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  {expr {$value / double($dbu)}}]] \t]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $layout [join [list macro [$inst getName] [[$inst getMaster] getName] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]] \t]
  }
}
if {[info exists ::env(IR_BUMPS)]} {
  foreach bump $written {
    lassign $bump net x y
    set fed [expr {[lsearch -exact [dict get $sources $net] [list $x $y]] >= 0}]
    puts $layout [join [list bump $net $fed $x $y $bump_pad] \t]
  }
}
close $layout

close $figures
close $items
