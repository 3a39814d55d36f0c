# ============================================================================
# cts.tcl : clock tree, timing repair and legalization
# ============================================================================

source flow/session.tcl
source flow/reports.tcl
source flow/corners.tcl
source $::env(FINISH_CONFIG)

open_corners place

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

# ---------------------------------------------------------------- tree

estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -no_inverters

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

foreach {iterm root} $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_root leaf_x leaf_y
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $nearest
  puts [format "clock tree: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    $clock_macro_pin [$nearest getName] [microns $best]]
}

# ---------------------------------------------------------------- constraints behind the tree

# The port budgets count from the mean clock arrival at the registers, which
# the constraints find once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

report_clock_tree cts_tree

# ---------------------------------------------------------------- repair

estimate_parasitics -placement
repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin

# ---------------------------------------------------------------- legalization

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports

estimate_parasitics -placement
report_clock_tree cts
report_stage_timing cts
report_cells cts

save_stage cts
