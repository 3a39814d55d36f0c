# ============================================================================
# handoff.tcl : abstract, netlist or mode constraints of a level
# ============================================================================

# One view a session: lef, netlist, or the constraints of one mode.
source flow/session.tcl

set view   $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_DIR)
if {$view ni {lef netlist sdc}} {
  error "no hand-off view $view"
}
file mkdir $output

read_kit
read_db $build/final.odb

# ---------------------------------------------------------------- abstract

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
}

# ---------------------------------------------------------------- logical netlist

# Cells without a signal pin (fill, decap, tap) are physical only and left
# out. Tie cells drive constants and stay.
if {$view eq "netlist"} {
  set used {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set used [[$inst getMaster] getName] [$inst getMaster]
  }
  set removed {}
  dict for {name master} $used {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend removed $name
    }
  }
  puts "physical-only cells left out: [lsort $removed]"
  write_verilog -remove_cells $removed $output/${design}_logical.v
}

# ---------------------------------------------------------------- mode constraints

# The port budgets follow the built tree, as at sign-off, and name the
# register nearest the mean clock arrival at the slow corner. write_sdc
# then gives every sourced file and computed value inline.
if {$view eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  read_spef $build/final.spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $output/${design}_$mode.sdc
}
