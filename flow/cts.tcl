# ============================================================================
# cts.tcl : clock tree, timing repair and legalization
# ============================================================================

source flow/session.tcl
source flow/reports.tcl
source flow/corners.tcl
source $::env(FINISH_CONFIG)

open_corners place
keep_port_nets 1

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# ---------------------------------------------------------------- SRAM clock pins

# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well ahead of the registers and costs hold buffers. Their clock pins are
# taken off the net here and joined to the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_macros} {
    continue
  }
  set iterm [$inst findITerm $clock_macro_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend macro_pins $iterm $net
  $iterm disconnect
}
puts "clock tree: [expr {[llength $macro_pins] / 2}] SRAM clock pins taken off the tree"

# Where the level asks for it, the spare flops' clock pins are taken off as
# well and joined to the nearest leaf of their own clock afterwards. As
# sinks of their own they drew the top's register tree across the channels
# and the north strip, with wires that broke the clock-path slew limit.
set spare_pins {}
if {[info exists clock_spares_on_leaves]} {
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend spare_pins $iterm $net
      $iterm disconnect
    }
  }
  puts "clock tree: [expr {[llength $spare_pins] / 2}] spare flop clock pins taken off the tree"
}

# ---------------------------------------------------------------- trunk

# At the top, the core clock leaves its multiplexer beside the corner pin and
# runs as a chain of repeaters along the south strip and up the channel
# between the partition columns to the channel cross. There it branches west
# and east along the mid channel to the partitions' clock pins, which face
# each other across it, and into the tree of the top's own registers.
proc place_near {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc add_buffer {block master name input output x y} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $output setSigType CLOCK
  place_near $inst $x $y
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# point at a distance along a path of corners
proc along {corners distance} {
  foreach {x0 y0} [lindex $corners 0] break
  foreach corner [lrange $corners 1 end] {
    lassign $corner x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length && $length > 0} {
      set part [expr {double($distance) / $length}]
      return [list [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
    lassign $corner x0 y0
  }
  return [list $x0 $y0]
}

# Repeaters at equal steps of at most span along a path of corners, from a
# net that a buffer drives. The net after the last one is returned.
proc add_repeaters {block master name net corners span} {
  set length 0
  foreach {x0 y0} [lindex $corners 0] break
  foreach corner [lrange $corners 1 end] {
    lassign $corner x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    lassign $corner x0 y0
  }
  set steps [expr {int(ceil(double($length) / [dbu $span]))}]
  for {set step 1} {$step < $steps} {incr step} {
    set next [odb::dbNet_create $block ${name}_net_$step]
    lassign [along $corners [expr {$length * $step / $steps}]] x y
    add_buffer $block $master ${name}_$step $net $next $x $y
    set net $next
  }
  return $net
}

set tree_nets {}
if {[info exists clock_trunk_buffer]} {
  set db     [ord::get_db]
  set core   [$block getCoreArea]
  set die    [$block getDieArea]
  set trunk_master  [$db findMaster $clock_trunk_buffer]
  set branch_master [$db findMaster $clock_branch_buffer]

  # multiplexer beside the corner pin
  set mux_inst [$block findInst $clock_trunk_mux]
  set port_box [[$block findBTerm $clock_trunk_port] getBBox]
  set root_x [expr {max([$port_box xMin], [$core xMin])}]
  set root_y [$core yMin]
  foreach inst [$block getInsts] {
    if {[string first $clock_trunk_mux_module [$inst getName]] == 0} {
      place_near $inst $root_x $root_y
    }
  }
  set source_net [output_net $mux_inst]

  # The test clock crosses the south strip to the multiplexer at the corner,
  # behind one repeater halfway.
  set scan_iterm [$mux_inst findITerm $clock_trunk_test_pin]
  set scan_net [$scan_iterm getNet]
  set scan_box [[lindex [$scan_net getBTerms] 0] getBBox]
  set scan_repeated [odb::dbNet_create $block clock_test_trunk]
  $scan_iterm disconnect
  $scan_iterm connect $scan_repeated
  add_buffer $block $trunk_master clock_test_buffer $scan_net $scan_repeated \
    [expr {([$scan_box xMin] + $root_x) / 2}] $root_y

  # channel cross and branch points, from the partitions' outlines
  set columns {west {} east {}}
  set rows    {south {} north {}}
  set pins    {west {} east {}}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set column [expr {[$box xCenter] < [$die xCenter] ? "west" : "east"}]
    set row    [expr {[$box yCenter] < [$die yCenter] ? "south" : "north"}]
    dict lappend columns $column [expr {$column eq "west" ? [$box xMax] : [$box xMin]}]
    dict lappend rows $row [expr {$row eq "south" ? [$box yMax] : [$box yMin]}]
    dict lappend pins $column [$inst findITerm $clock_trunk_port]
  }
  set cross_x [expr {([tcl::mathfunc::max {*}[dict get $columns west]] \
    + [tcl::mathfunc::min {*}[dict get $columns east]]) / 2}]
  set cross_y [expr {([tcl::mathfunc::max {*}[dict get $rows south]] \
    + [tcl::mathfunc::min {*}[dict get $rows north]]) / 2}]

  # every sink of the core clock leaves the multiplexer's net
  set sinks {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      $iterm disconnect
    }
  }

  # repeaters at equal steps along the path, the last at the cross
  set trunk_y [expr {$root_y + [dbu $clock_trunk_height]}]
  set corners [list [list $root_x $root_y] [list $root_x $trunk_y] \
    [list $cross_x $trunk_y] [list $cross_x $cross_y]]
  set length [expr {($trunk_y - $root_y) + abs($cross_x - $root_x) + ($cross_y - $trunk_y)}]
  set steps [expr {int(ceil(double($length) / [dbu $clock_trunk_span]))}]
  set net $source_net
  for {set step 0} {$step <= $steps} {incr step} {
    set next [odb::dbNet_create $block clock_trunk_$step]
    lassign [along $corners [expr {$length * $step / $steps}]] x y
    add_buffer $block $trunk_master clock_trunk_buffer_$step $net $next $x $y
    set net $next
  }
  set cross_net $net

  # branches to the partitions
  foreach column {west east} {
    set column_pins [dict get $pins $column]
    set pin_x 0
    foreach iterm $column_pins {
      lassign [$iterm getAvgXY] found x y
      incr pin_x $x
    }
    set pin_x [expr {$pin_x / [llength $column_pins]}]
    set branch_input $cross_net
    if {[info exists clock_branch_span]} {
      set branch_input [add_repeaters $block $branch_master clock_branch_repeater_$column $cross_net \
        [list [list $cross_x $cross_y] [list $pin_x $cross_y]] $clock_branch_span]
    }
    set branch_net [odb::dbNet_create $block clock_branch_$column]
    set branch($column) [add_buffer $block $branch_master clock_branch_buffer_$column \
      $branch_input $branch_net $pin_x $cross_y]
    foreach iterm $column_pins {
      $iterm connect $branch_net
    }
  }

  # the top's own registers, on a tree from the cross, and the register
  # front end's multiplexer on a branch of its own
  set register_net [odb::dbNet_create $block clock_registers]
  set register_root [add_buffer $block $branch_master clock_registers_buffer \
    $cross_net $register_net $cross_x [expr {$cross_y + [dbu 1.0]}]]
  set test_mux [$block findInst $clock_test_mux]
  set test_pin [$test_mux findITerm $clock_trunk_test_pin]
  foreach iterm $sinks {
    if {$iterm eq $test_pin} {
      set test_net [odb::dbNet_create $block clock_branch_test]
      add_buffer $block $branch_master clock_branch_buffer_test \
        $cross_net $test_net $cross_x [expr {$cross_y - [dbu 1.0]}]

      # Where the level asks for it, the way down to the multiplexer is
      # repeated too, so that the delay chain ahead of it starts from a
      # sharp edge.
      if {[info exists clock_branch_span]} {
        lassign [[$iterm getInst] getLocation] mux_x mux_y
        set test_net [add_repeaters $block $branch_master clock_test_repeater $test_net \
          [list [list $cross_x $cross_y] [list $cross_x $mux_y] [list $mux_x $mux_y]] $clock_branch_span]
      }
      $iterm connect $test_net
    } elseif {![[$iterm getInst] isBlock]} {
      $iterm connect $register_net
    }
  }
  puts [format "clock trunk: %d repeaters over %.0f um to the cross at (%.1f, %.1f)" \
    [expr {$steps + 1}] [microns $length] [microns $cross_x] [microns $cross_y]]

  # Only the nets below the trunk get trees: the register net, every net
  # behind a clock gate and the nets of the other clocks. Left unlisted,
  # the trunk would be buffered again.
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm [get_name [$pin port]]] getNet]
    if {$net ne "NULL" && [$net getName] ni $tree_nets} {
      lappend tree_nets [$net getName]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
      set net [[$inst findITerm $clock_gate_input] getNet]
      if {$net ne "NULL" && [$net getName] ni $tree_nets} {
        lappend tree_nets [$net getName]
      }
    }
  }
  puts "clock trunk: trees below [llength $tree_nets] nets"
}

# ---------------------------------------------------------------- tree

estimate_parasitics -placement

set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -no_inverters]
if {[llength $tree_nets]} {
  lappend tree_options -clk_nets $tree_nets
}
# Where the level asks for it, no wire between two cells of the tree is
# longer than its limit, since the builder can place a tree's first levels
# far apart.
if {[info exists clock_buffer_distance]} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance
}
clock_tree_synthesis {*}$tree_options

# ---------------------------------------------------------------- SRAMs onto the register tree

# A leaf net qualifies for an SRAM when a buffer drives it and the way back
# to the SRAM's own clock net passes buffers only. No clock gate then stands
# before the SRAM, and a top with several clocks keeps each SRAM on its own.
proc leaf_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net [leaf_root $net] $x $y]
  }
}
puts "clock tree: [llength $leaves] leaf nets"

# nearest leaf of a root net to a point, as its net, distance and driver's
# place, or nothing
proc nearest_leaf {leaves root x y} {
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_root leaf_x leaf_y
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $net $distance $leaf_x $leaf_y]
    }
  }
  return $best
}

foreach {iterm root} $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest_leaf $leaves $root $x $y]
  if {![llength $leaf]} {
    error "no leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  lassign $leaf nearest best

  # Where the level asks for it, the SRAM takes a leaf of its own, from the
  # net that drives the nearest leaf. Its buffer stands beside the driver of
  # that net, inside the logic: beside the phasor SRAMs, in the core's edge
  # rows, the two buffers and the leaf's own driver dropped 7 mV together.
  if {[info exists clock_macro_own_leaf]} {
    foreach leaf_iterm [$nearest getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set leaf_driver [$leaf_iterm getInst]
      }
    }
    set parent [[$leaf_driver findITerm A] getNet]
    foreach parent_iterm [$parent getITerms] {
      if {[$parent_iterm isOutputSignal]} {
        lassign [$parent_iterm getAvgXY] found driver_x driver_y
      }
    }
    set own [odb::dbNet_create $block clock_macro_leaf_[[$iterm getInst] getName]]
    add_buffer $block [[ord::get_db] findMaster $clock_macro_driver] \
      clock_macro_buffer_[[$iterm getInst] getName] $parent $own $driver_x $driver_y
    $iterm connect $own
    puts "clock tree: [[$iterm getInst] getName]/$clock_macro_pin on a leaf of its own from [$parent getName]"
    continue
  }
  $iterm connect $nearest
  puts [format "clock tree: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    $clock_macro_pin [$nearest getName] [microns $best]]

  # An SRAM's clock pin loads a leaf like fifty registers, so the leaf's
  # driver is made the strongest clock buffer where the level asks for it.
  if {[info exists clock_macro_driver]} {
    foreach leaf_iterm [$nearest getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        [$leaf_iterm getInst] swapMaster [[ord::get_db] findMaster $clock_macro_driver]
      }
    }
  }
}

# ---------------------------------------------------------------- spare flops onto the leaves

# An island's flops join the nearest leaf of their clock. Where that leaf's
# driver stands farther from the island than the level's reach (the
# channels), they take a buffer of their own beside that driver instead, so
# that the leaf carries no long wire and the flops still arrive with its
# registers.
set islands {}
foreach {iterm root} $spare_pins {
  set name [[$iterm getInst] getName]
  regexp {^(spare_[^_]+)_} $name -> island
  dict lappend islands [list $island [$root getName]] $iterm
}
dict for {key iterms} $islands {
  lassign $key island root_name
  set root [$block findNet $root_name]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set leaf [nearest_leaf $leaves $root $x $y]
  if {![llength $leaf]} {
    foreach iterm $iterms {
      $iterm connect $root
    }
    puts "clock tree: $island back on $root_name, which has no leaf"
    continue
  }
  lassign $leaf nearest best nearest_x nearest_y
  if {$best <= [dbu $clock_spare_reach]} {
    foreach iterm $iterms {
      $iterm connect $nearest
    }
    continue
  }
  set own [odb::dbNet_create $block clock_${island}_leaf]
  add_buffer $block [[ord::get_db] findMaster $clock_spare_driver] clock_${island}_buffer \
    $nearest $own $nearest_x $nearest_y
  foreach iterm $iterms {
    $iterm connect $own
  }
  puts [format "clock tree: %s on a buffer of its own from %s, %.1f um away" $island [$nearest getName] [microns $best]]
}
if {[llength $spare_pins]} {
  puts "clock tree: [expr {[llength $spare_pins] / 2}] spare flops on the leaves of their clocks"
}

# ---------------------------------------------------------------- clock-path slew

# Where the level asks for it, the driver of every tree net whose worst pin
# reads over the level's aim at SS is made one size stronger, twice over.
# The builder meets its limit at the sinks, but some nets between its
# levels read up to 84 ps once routed.
if {[info exists clock_slew_aim]} {
  set sizes $clock_buffers
  lappend sizes $clock_root_buffer
  for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    set resized 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          set pin [get_pins -quiet [string map {[ \[ ] \]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
          if {[llength $pin]} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
          }
        }
      }
      if {$driver eq "" || $worst <= $clock_slew_aim} {
        continue
      }
      set index [lsearch -exact $sizes [[$driver getMaster] getName]]
      if {$index >= 0 && $index < [llength $sizes] - 1} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        incr resized
      }
    }
    puts "clock slew: pass $pass, $resized tree drivers made stronger"
  }
}

# ---------------------------------------------------------------- constraints behind the tree

# The port budgets count from the mean clock arrival at the registers, which
# the constraints find once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- trunk balance

# The partitions' registers sit behind the clock tree path of their view.
# Delay buffers go in front of the branches or of the register tree, one
# pair at a time, until the mean arrival of the partitions' registers meets
# that of the top's own.
proc view_latency {library} {
  set text [read [open $library]]
  set latency {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\S+\) \{\s*values\("([0-9.]+)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "no ${kind}_clock_tree_path in $library"
    }
    lappend latency $value
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
}

proc insert_delay {block master name sink} {
  set input [$sink getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $sink disconnect
  $sink connect $net
  lassign [$sink getAvgXY] found x y
  add_buffer $block $master $name $input $net $x [expr {$y + [dbu 0.27]}]
}

if {[info exists clock_trunk_buffer]} {
  set internal [view_latency [lindex $::env(BLOCK_LIB_FILES) 0]]
  set register_pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock_trunk_clock] -edge_triggered -clock_pins] {
    if {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      lappend register_pins $pin
    }
  }
  set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $partition_master"] -filter "name == $clock_trunk_port"]
  set delay_master [[ord::get_db] findMaster $clock_delay_buffer]

  # The west branch runs the longer wire from the cross, so the branches
  # are first balanced against each other, and then both against the
  # register tree.
  set column_pins {west {} east {}}
  foreach pin $partition_pins {
    set iterm [[$block findInst [get_full_name [$pin instance]]] findITerm $clock_trunk_port]
    foreach column {west east} {
      if {[$iterm getNet] eq [[$branch($column) findITerm Y] getNet]} {
        dict lappend column_pins $column $pin
      }
    }
  }
  for {set round 0} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set west [lindex [arrival_figures [dict get $column_pins west] ss $clock_trunk_clock] 2]
    set east [lindex [arrival_figures [dict get $column_pins east] ss $clock_trunk_clock] 2]
    puts [format "clock branches: round %d, west %.1f ps, east %.1f ps" $round $west $east]
    if {abs($west - $east) <= $clock_branch_tolerance || $round == $clock_balance_rounds} {
      break
    }
    set early [expr {$west < $east ? "west" : "east"}]
    insert_delay $block $delay_master clock_delay_branch_${early}_$round [$branch($early) findITerm A]
  }

  for {set round 0} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set registers [lindex [arrival_figures $register_pins ss $clock_trunk_clock] 2]
    set partitions [expr {[lindex [arrival_figures $partition_pins ss $clock_trunk_clock] 2] + $internal}]
    set gap [expr {$registers - $partitions}]
    puts [format "clock trunk: round %d, registers %.1f ps, partitions %.1f ps (%.1f inside)" \
      $round $registers $partitions $internal]
    if {abs($gap) <= $clock_balance_tolerance || $round == $clock_balance_rounds} {
      break
    }
    if {$gap > 0} {
      foreach column {west east} {
        insert_delay $block $delay_master clock_delay_${column}_$round [$branch($column) findITerm A]
      }
    } else {
      insert_delay $block $delay_master clock_delay_registers_$round [$register_root findITerm A]
    }
  }
}

report_clock_tree cts_tree

# ---------------------------------------------------------------- test clock balance

# In shift mode the register front end takes the test clock from the cross
# through its own multiplexer and tree, which are shorter than the tree of
# the top's registers, and the paths between them are timed as one domain.
# Delay buffers go in front of that multiplexer's test input until the two
# arrive together. Both share the trunk, so its estimate cancels.
#
# Where the level asks for it, the front end is balanced against its
# neighbours in the scan chains instead of the mean of all the core's
# registers. Those links are the paths between the two in shift mode, and
# the tree clocks the registers beside the front end well ahead of that
# mean. The chain then stops before the front end would be clocked after
# them, since the links into the front end hold the least margin and
# routing moves the front end later still.
proc chain_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc chain_neighbours {block names} {
  set neighbours {}
  foreach name $names {
    set inst [$block findInst $name]
    if {![chain_flop $inst]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [chain_flop $driver]} {
        break
      }
      set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    if {$driver ne "" && [chain_flop $driver]} {
      lappend neighbours [$driver getName]
    }
    set queue [list [[$inst findITerm QN] getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[chain_flop $load] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend neighbours [$load getName]
        } elseif {[string match BUF* [[$load getMaster] getName]] || [string match INV* [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique [lmap name $neighbours {expr {$name in $names ? [continue] : $name}}]]
}

if {[info exists clock_test_mux]} {
  set front_pins [all_registers -rise_clock [get_clocks $clock_test_front] -edge_triggered -clock_pins]
  set reference_pins $register_pins
  if {[info exists clock_test_chain_reference]} {
    set front_names [lmap pin $front_pins {get_full_name [$pin instance]}]
    set core_pins [dict create]
    foreach pin $register_pins {
      dict set core_pins [get_full_name [$pin instance]] $pin
    }
    set reference_pins {}
    foreach name [chain_neighbours $block $front_names] {
      if {[dict exists $core_pins $name]} {
        lappend reference_pins [dict get $core_pins $name]
      }
    }
    puts "clock test balance: [llength $reference_pins] chain neighbours on the core clock of\
 [llength $front_pins] front end registers"
  }
  set delay_master [[ord::get_db] findMaster $clock_test_delay_buffer]
  set added 0
  set step 0.0
  for {set round 0} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set core  [lindex [arrival_figures $reference_pins ss $clock_test_clock] 2]
    set front [lindex [arrival_figures $front_pins ss $clock_test_clock] 2]
    set gap [expr {$core - $front}]
    puts [format "clock test balance: round %d, %d buffers, core %.1f ps, front end %.1f ps" \
      $round $added $core $front]
    if {$gap <= $clock_balance_tolerance || $round == $clock_balance_rounds} {
      break
    }
    if {[info exists clock_test_chain_reference] && $round > 0 && $gap < ($first_gap - $gap) / $added} {
      break
    }
    if {$round == 0} {
      set count 1
      set first_gap $gap
    } else {
      set step [expr {($first_gap - $gap) / $added}]
      set count [expr {max(1, int(floor($gap / max($step, 1.0))))}]
    }
    for {set i 0} {$i < $count} {incr i} {
      insert_delay $block $delay_master clock_test_delay_$added [$test_mux findITerm $clock_trunk_test_pin]
      incr added
    }
  }
}

# ---------------------------------------------------------------- repair

estimate_parasitics -placement
repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin

# ---------------------------------------------------------------- legalization

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- tree cells held

# Where the level asks for it, the tree's buffers keep their places from
# here on. The routing stage's legalization moved one of them 28 um up the
# vertical channel, away from its loads, and its net read 81 ps.
if {[info exists clock_cells_held]} {
  set held 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
        incr held
      }
    }
  }
  puts "clock tree: $held tree buffers held in place"
}

# ---------------------------------------------------------------- reports

estimate_parasitics -placement
report_clock_tree cts
report_stage_timing cts
report_cells cts

save_stage cts
