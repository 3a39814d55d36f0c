# ============================================================================
# cut_strap.tcl : partition with one M6 supply strap removed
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

# the strap nearest to it, and the supply pin shape that lies on it
set strap ""
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $layer
        && ($strap eq "" || abs([$box yCenter] - $y) < abs([$strap yCenter] - $y))} {
      set strap $box
    }
  }
}
set strap_y [$strap yCenter]
odb::dbSBox_destroy $strap

set pins 0
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer && [$box yCenter] == $strap_y} {
        odb::dbBox_destroy $box
        incr pins
        break
      }
    }
  }
}

puts "cut the VDD strap at y = [expr {$strap_y / 1000.0}] um and $pins pin shape"
write_def $::env(CASE_OUTPUT)
