# ============================================================================
# cut_strap.tcl : partition with M6 supply straps removed
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set net   [$block findNet VDD]
set layer [[ord::get_db_tech] findLayer M6]

# middle of the phasor SRAMs
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend centres [[$inst getBBox] yCenter]
  }
}
set y [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2}]

# The three straps nearest to it, and the supply pin shapes that lie on
# them. One strap alone is not enough: the solver spreads each SRAM's
# current over its own supply pins, and its neighbours carry the rest.
set count 3
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $layer} {
      lappend straps [list [expr {abs([$box yCenter] - $y)}] $box]
    }
  }
}
set cut {}
foreach entry [lrange [lsort -integer -index 0 $straps] 0 [expr {$count - 1}]] {
  set box [lindex $entry 1]
  lappend cut [$box yCenter]
  odb::dbSBox_destroy $box
}

set pins 0
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer && [lsearch -exact $cut [$box yCenter]] >= 0} {
        odb::dbBox_destroy $box
        incr pins
      }
    }
  }
}

puts "cut [llength $cut] VDD straps at y = [lmap value $cut {expr {$value / 1000.0}}] um and $pins pin shapes"
write_def $::env(CASE_OUTPUT)
