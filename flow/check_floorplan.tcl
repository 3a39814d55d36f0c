# ============================================================================
# check_floorplan.tcl : placed design held to floorplan and scan targets
# ============================================================================

set design $::env(DESIGN)
source $::env(LEVEL_CONFIG)

# ---------------------------------------------------------------- targets

# The specification's floorplan and scan targets for each level. The level's
# settings are held to these as well as the design itself.
set targets [dict create \
  bfx_carrier [dict create \
    start_utilization  0.54 \
    utilization_slack  0.01 \
    routing_layer      M6 \
    supply_pin_layer   M6 \
    chains             4 \
    first_chain        0 \
    chain_limit        1600 \
    slvt_share         0.28 \
    enable_fanout      32 \
    sides {
      left    {tone_valid tone_ready tone_sos tone_data*}
      right   {out0_* out1_*}
      bottom  {clk rst_n cfg_* slope_* enable error mbist_* scan_en test_mode scan_in* scan_out*}
    } \
    south_middle       {clk rst_n} \
    middle_span        0.05] \
  bfx_top [dict create \
    routing_layer      M7 \
    supply_pin_layer   M9 \
    chains             4 \
    first_chain        16 \
    chain_limit        1600 \
    slvt_share         0.28 \
    enable_fanout      32 \
    aspect             1.6 \
    aspect_slack       0.05 \
    channel            12.0 \
    partitions {
      0  {west  north  R0}
      1  {west  south  MX}
      2  {east  north  R0}
      3  {east  south  MX}
    } \
    sides {
      left    {ing*}
      right   {eg* rot_*}
      bottom  {clk rst_n reg_* tck trst_n tms tdi tdo scan_* test_mode}
    } \
    south_west         {clk rst_n} \
    corner_span        20.0]]

# The compact top holds the top's targets on an outline of its own.
dict set targets bfx_top_compact [dict merge [dict get $targets bfx_top] [dict create \
  aspect_slack       0.1 \
  die_area           87500.0]]

# The levels with spare cell islands hold the targets of the levels that
# they were laid out from. The spares come on top of the start utilization,
# so they are left out of it.
dict set targets bfx_carrier_spare [dict merge [dict get $targets bfx_carrier] [dict create spares 1]]
dict set targets bfx_top_spare     [dict merge [dict get $targets bfx_top_compact] [dict create spares 1]]

# Release 2.2 changes no cell of release 2.1's top, and release 2.3 lays it
# out again on release 2.1's outline and islands.
dict set targets bfx_top_eco2      [dict get $targets bfx_top_spare]
dict set targets bfx_top_r23       [dict get $targets bfx_top_spare]

set level  [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set target [dict get $targets $level]

# ---------------------------------------------------------------- verdicts

set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS %-24s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL %-24s %s" $name $detail]
  }
}

# ---------------------------------------------------------------- database

proc read_layout {def} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  read_def $def
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc is_tap {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP"}]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# ---------------------------------------------------------------- placed design

read_layout $::env(PLACED_DEF)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set tolerance 0.01

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![is_tap [$inst getMaster]]} {
    lappend cells $inst
  }
}

# ---------------------------------------------------------------- settings

set routing_level [layer_level [dict get $target routing_layer]]
verdict routing_setting [expr {[layer_level [lindex $signal_layers 1]] == $routing_level
  && [layer_level [lindex $clock_layers 1]] <= $routing_level}] \
  "signals [join $signal_layers -], clock [join $clock_layers -], top [dict get $target routing_layer]"
verdict supply_setting [expr {$supply_pin_layer eq [dict get $target supply_pin_layer]}] \
  "supply pins on $supply_pin_layer"
if {[dict exists $target start_utilization]} {
  verdict utilization_setting [expr {$core_utilization == [dict get $target start_utilization]}] \
    "core sized for $core_utilization"
}
if {[dict exists $target channel]} {
  verdict channel_setting [expr {$channel <= [dict get $target channel]}] "channels of $channel um"
}
verdict chain_setting [expr {$scan_chains == [dict get $target chains]
  && $scan_first_port == [dict get $target first_chain]
  && $scan_chain_limit <= [dict get $target chain_limit]}] \
  "$scan_chains chains from port $scan_first_port, of at most $scan_chain_limit"

# ---------------------------------------------------------------- start utilization

# The floorplan's cells are read from its DEF text, as one session holds one
# design. Core and masters are those of the placed design. Cells named
# spare_* are counted apart: {utilization core_area spare_utilization spare_count}.
proc floorplan_utilization {def} {
  set handle [open $def]
  set text [read $handle]
  close $handle
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  set spare_area 0.0
  set spare_count 0
  set components [string range $text [string first "COMPONENTS" $text] [string first "END COMPONENTS" $text]]
  foreach {all name master} [regexp -all -inline {\n\s*- (\S+) (\S+)} $components] {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL" || [is_tap $cell]} {
      continue
    }
    if {[string match spare_* $name]} {
      set spare_area [expr {$spare_area + [area_of $cell]}]
      incr spare_count
    } else {
      set area [expr {$area + [area_of $cell]}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  return [list [expr {$area / $core_area}] $core_area [expr {$spare_area / $core_area}] $spare_count]
}

if {[dict exists $target start_utilization]} {
  lassign [floorplan_utilization $::env(FLOORPLAN_DEF)] utilization core_area spare_utilization spare_count
  set spares [dict exists $target spares]
  if {!$spares} {
    set utilization [expr {$utilization + $spare_utilization}]
  }
  set detail [format "%.1f%% of %.0f um2, target %.0f%%" [expr {100 * $utilization}] $core_area \
    [expr {100 * [dict get $target start_utilization]}]]

  # A level with islands must show them, or a floorplan without spares
  # would pass as one with them.
  set spares_ok 1
  if {$spares} {
    set spares_ok [expr {$spare_count > 0}]
    append detail [format ", without the %d spare cells, %.1f%% with them" $spare_count \
      [expr {100 * ($utilization + $spare_utilization)}]]
  }
  verdict start_utilization \
    [expr {$spares_ok && abs($utilization - [dict get $target start_utilization]) <= [dict get $target utilization_slack]}] \
    $detail
}

# ---------------------------------------------------------------- macros

# The pins of a macro lie on one edge, which is found from the pins.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return none
  }
  set x [expr {$sum_x / $count - [$box xMin]}]
  set y [expr {$sum_y / $count - [$box yMin]}]
  set distances [dict create left $x right [expr {[$box getDX] - $x}] bottom $y top [expr {[$box getDY] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

set rotated {}
set outside {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend rotated "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
verdict macro_orientation [expr {[llength $rotated] == 0}] \
  "[llength $macros] macros, turned by 90 degrees: [expr {[llength $rotated] ? $rotated : {none}}]"
verdict macro_inside_core [expr {[llength $outside] == 0}] \
  "outside the core: [expr {[llength $outside] ? $outside : {none}}]"

# weight SRAMs full height and flush with a core edge, pins towards the core,
# phasor SRAMs with their pins towards their own lane's side
if {$design eq "bfx_carrier"} {
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set side [pin_side $inst]
    set master [[$inst getMaster] getName]
    if {$master eq $weight_sram} {
      set flush_left  [expr {abs([um [$box xMin]] - [um [$core xMin]]) < $tolerance}]
      set flush_right [expr {abs([um [$box xMax]] - [um [$core xMax]]) < $tolerance}]
      set full [expr {[$box getDY] >= 0.9 * [$core dy]}]
      set inward [expr {($flush_left && $side eq "right") || ($flush_right && $side eq "left")}]
      verdict weight_sram_edge [expr {($flush_left || $flush_right) && $full && $inward}] \
        "$name [$inst getOrient], pins $side, [expr {$flush_left ? {west} : $flush_right ? {east} : {no}}] edge"
    } elseif {$master eq $phasor_sram} {
      set lane [expr {[regexp {u_psram(\d)} $name -> lane] ? $lane : -1}]
      set expected [expr {$lane == 0 ? "left" : "right"}]
      verdict phasor_sram_pins [expr {$side eq $expected}] "$name [$inst getOrient], pins $side"
    }
  }
}

# ---------------------------------------------------------------- keep-outs

set halo_dbu [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_dbu}]
  set y1 [expr {[$box yMin] - $halo_dbu}]
  set x2 [expr {[$box xMax] + $halo_dbu}]
  set y2 [expr {[$box yMax] + $halo_dbu}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
verdict macro_keep_out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $macro_halo um of a macro[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"

# ---------------------------------------------------------------- pins

proc bterm_box {bterm} {
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc edge_of {box die} {
  lassign $box x1 y1 x2 y2
  if {$x1 <= [$die xMin]} { return left }
  if {$x2 >= [$die xMax]} { return right }
  if {$y1 <= [$die yMin]} { return bottom }
  if {$y2 >= [$die yMax]} { return top }
  return inside
}

set wrong {}
set unplaced {}
set high {}
set unmatched [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [bterm_box $bterm]
  if {$box eq ""} {
    lappend unplaced $name
    continue
  }
  if {[layer_level [lindex $box 4]] > $routing_level} {
    lappend high "$name [lindex $box 4]"
  }
  set expected ""
  foreach {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set found [edge_of $box $die]
  if {$expected eq ""} {
    dict set unmatched $name 1
  } elseif {$found ne $expected} {
    lappend wrong "$name $found"
  }
}
verdict pin_sides [expr {[llength $wrong] == 0 && [dict size $unmatched] == 0 && [llength $unplaced] == 0}] \
  "[llength $wrong] on a wrong edge[expr {[llength $wrong] ? " ([lrange $wrong 0 4])" : ""}],\
 [dict size $unmatched] without a target side, [llength $unplaced] unplaced"
verdict pin_layers [expr {[llength $high] == 0}] \
  "[llength $high] signal pins above [dict get $target routing_layer]"

if {[dict exists $target south_middle]} {
  set span [expr {[dict get $target middle_span] * [$die dx]}]
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set far {}
  foreach name [dict get $target south_middle] {
    set box [bterm_box [$block findBTerm $name]]
    lassign $box x1 y1 x2 y2
    if {$box eq "" || [edge_of $box $die] ne "bottom" || abs(($x1 + $x2) / 2.0 - $centre) > $span} {
      lappend far $name
    }
  }
  verdict clock_pin_middle [expr {[llength $far] == 0}] \
    "off the south middle: [expr {[llength $far] ? $far : {none}}]"
}

if {[dict exists $target south_west]} {
  set span [expr {round([dict get $target corner_span] * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set far {}
  foreach name [dict get $target south_west] {
    set box [bterm_box [$block findBTerm $name]]
    lassign $box x1 y1 x2 y2
    if {$box eq "" || $x1 - [$die xMin] > $span || $y1 - [$die yMin] > $span} {
      lappend far $name
    }
  }
  verdict clock_pin_corner [expr {[llength $far] == 0}] \
    "off the southwest corner: [expr {[llength $far] ? $far : {none}}]"
}

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict supply_pins [expr {[dict keys $supply_layers] eq [list [dict get $target supply_pin_layer]]}] \
  "supply pins on [expr {[dict size $supply_layers] ? [dict keys $supply_layers] : {nothing}}]"

# ---------------------------------------------------------------- scan chains

# A chain runs from scan_in[i] through the SI and QN pins of its flops to
# scan_out[i], through any buffers or inverters that repair put between and
# the scan port gates of the top, AND gates whose other input hangs on the
# scan enable's tree. Repair may rename such a gate.
set enable_nets [dict create]
set enable_port [$block findBTerm $scan_enable_port]
set queue [expr {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL" ? {} : [list [$enable_port getNet]]}]
while {[llength $queue]} {
  set queue [lassign $queue current]
  if {[dict exists $enable_nets [$current getName]]} {
    continue
  }
  dict set enable_nets [$current getName] 1
  foreach iterm [$current getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  if {[string match AND2* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && [dict exists $::enable_nets [[$iterm getNet] getName]]} {
        return 1
      }
    }
  }
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

proc next_links {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chained [dict create]
set lengths {}
set broken {}
for {set chain [dict get $target first_chain]} {$chain < [dict get $target first_chain] + [dict get $target chains]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "chain $chain has no scan input"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended ""
  while {1} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      lappend broken "chain $chain forks or stops after $length flops"
      break
    }
    lassign [lindex $links 0] kind item
    if {$kind eq "port"} {
      set ended $item
      break
    }
    if {[dict exists $chained [$item getName]]} {
      lappend broken "chain $chain loops at [$item getName]"
      break
    }
    dict set chained [$item getName] $chain
    incr length
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend broken "chain $chain stops at [$item getName]"
      break
    }
  }
  if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain ends at $ended"
  }
  lappend lengths $length
}

set loose 0
set synchronizers {}
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $chained [$inst getName]]} {
    incr loose
  }
  foreach pattern $scan_exclude_names {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend synchronizers [$inst getName]
    }
  }
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
verdict scan_chains [expr {[llength $broken] == 0 && [llength $lengths] == [dict get $target chains]}] \
  "lengths $lengths[expr {[llength $broken] ? ", [lindex $broken 0]" : ""}]"
verdict scan_chain_length [expr {$longest > 0 && $longest <= [dict get $target chain_limit]}] \
  "longest $longest of at most [dict get $target chain_limit]"
verdict scan_flops_chained [expr {$loose == 0}] "$loose scan flops in no chain"
verdict synchronizers_unscanned [expr {[llength $synchronizers] == 0}] \
  "[llength $synchronizers] first synchronizer stages are scan flops"

# scan enable behind a buffer tree, past the port buffer
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set enable [$block findBTerm $scan_enable_port]
set fanout -1
set reached 0
if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
  set net [$enable getNet]
  set loads [loads_of $net]
  while {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    set net [output_net [[lindex $loads 0] getInst]]
    set loads [loads_of $net]
  }
  set fanout [llength $loads]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
        incr reached
      } elseif {[is_repeater $inst]} {
        lappend queue [output_net $inst]
      }
    }
  }
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
verdict scan_enable_tree [expr {$fanout >= 0 && $fanout <= [dict get $target enable_fanout] && $reached == $scan_flops}] \
  "the port's first net drives $fanout pins, at most [dict get $target enable_fanout];\
 the tree reaches $reached of $scan_flops scan flops"

# ---------------------------------------------------------------- threshold share

set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {[llength $cells] ? double($slvt) / [llength $cells] : 0.0}]
verdict slvt_share [expr {$share <= [dict get $target slvt_share]}] \
  [format "%.1f%% of %d cells" [expr {100 * $share}] [llength $cells]]

# ---------------------------------------------------------------- top outline and channels

if {[dict exists $target aspect]} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  set area_ok [expr {![dict exists $target die_area] || $die_area <= [dict get $target die_area]}]
  verdict outline [expr {abs($aspect - [dict get $target aspect]) <= [dict get $target aspect_slack] && $area_ok}] \
    [format "%.1f x %.1f um, %.0f um2, %.2f:1" [um [$die dx]] [um [$die dy]] $die_area $aspect]

  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend partitions $inst
    }
  }
  set gaps {}
  foreach a $partitions {
    foreach b $partitions {
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
      set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
      if {$overlap_y > 0 && [$box_b xMin] >= [$box_a xMax]} {
        lappend gaps [um [expr {[$box_b xMin] - [$box_a xMax]}]]
      }
      if {$overlap_x > 0 && [$box_b yMin] >= [$box_a yMax]} {
        lappend gaps [um [expr {[$box_b yMin] - [$box_a yMax]}]]
      }
    }
  }
  set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : -1}]
  verdict channels [expr {[llength $partitions] == 4 && $widest >= 0 && $widest <= [dict get $target channel]}] \
    "[llength $partitions] partitions, widest channel $widest um"

  # each carrier in its quadrant, the south copies mirrored
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set misplaced {}
  set west_edge [$die xMax]
  foreach inst $partitions {
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, [$box xMin])}]
    if {![regexp {^u_carrier(\d)$} [$inst getName] -> carrier]
        || ![dict exists [dict get $target partitions] $carrier]} {
      lappend misplaced [$inst getName]
      continue
    }
    lassign [dict get [dict get $target partitions] $carrier] column row orient
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {($column eq "west") != ($x < $centre_x) || ($row eq "north") != ($y > $centre_y)
        || [$inst getOrient] ne $orient} {
      lappend misplaced "[$inst getName] [$inst getOrient]"
    }
  }
  verdict partition_places [expr {[llength $misplaced] == 0}] \
    "misplaced: [expr {[llength $misplaced] ? $misplaced : {none}}]"

  # FIFO SRAMs in the west strip, two columns of two, pins facing east
  set columns [dict create]
  set wrong {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $fifo_sram} {
      continue
    }
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [$inst getName]
    if {[$box xMax] > $west_edge || [pin_side $inst] ne "right"} {
      lappend wrong [$inst getName]
    }
  }
  set two_by_two [expr {[dict size $columns] == 2}]
  dict for {x names} $columns {
    if {[llength $names] != 2} {
      set two_by_two 0
    }
  }
  verdict fifo_srams [expr {$two_by_two && [llength $wrong] == 0}] \
    "[dict size $columns] columns, out of the west strip or facing away: [expr {[llength $wrong] ? $wrong : {none}}]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
