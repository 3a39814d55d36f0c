# ============================================================================
# check_gates.tcl : constraints, macros and supplies of a placed level
# ============================================================================

source $::env(LEVEL_CONFIG)
if {![info exists gate_free_endpoints]} {
  set gate_free_endpoints {}
}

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

# ---------------------------------------------------------------- design

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_LIB_FILES)] {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set units [$block getDefUnits]

# ---------------------------------------------------------------- constraints

# A name that matches nothing is only a warning when the SDC is read, so
# the warnings of that read are counted.
set sdc_text ""
tee -quiet -variable sdc_text "read_sdc $::env(SDC_FILE)"
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matched no|no .* match|does not match)} $sdc_text]
verdict constraints_match [expr {$unmatched == 0}] "$unmatched names that match nothing"

set_propagated_clock [all_clocks]
set report [file join $::env(BUILD_DIR) reports gates_unconstrained.txt]
report_checks -unconstrained -group_path_count 1 > /dev/null
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set setup_text [read $channel]
close $channel
# The endpoints are the indented lines below the timer's warning.
set unconstrained {}
set listing 0
foreach line [split $setup_text "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
    if {$endpoint ni $gate_free_endpoints} {
      lappend unconstrained $endpoint
    }
  } else {
    set listing 0
  }
}
verdict unconstrained_endpoints [expr {[llength $unconstrained] == 0}] \
  "[llength $unconstrained] endpoints beyond the [llength $gate_free_endpoints] of the level's list, in $report"

# ---------------------------------------------------------------- macros

set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set bad_macros {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad_macros "$name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "$name outside the core"
  }
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend bad_macros "$name turned by 90 degrees"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend bad_macros "$name off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend bad_macros "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict macros_legal [expr {[llength $bad_macros] == 0}] \
  "[expr {[llength $boxes] / 2}] macros[expr {[llength $bad_macros] ? ": [join $bad_macros {, }]" : ""}]"

# ---------------------------------------------------------------- supplies

set open_pins 0
set example ""
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$example eq ""} {
        set example "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
}
verdict supplies_connected [expr {$open_pins == 0}] \
  "$open_pins supply pins off their nets[expr {$example ne "" ? ", such as $example" : ""}]"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
