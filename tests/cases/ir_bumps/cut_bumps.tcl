# ============================================================================
# cut_bumps.tcl : top with the bump pads of its east half removed
# ============================================================================

read_db $::env(CASE_INPUT)
set block  [ord::get_db_block]
set layer  [[ord::get_db_tech] findLayer M9]
set middle [[$block getDieArea] xCenter]

# A pad is a wire of M9 boxes, none as tall as a strap, and its vias.
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set boxes [$swire getWires]
    set pad 1
    set fingers {}
    foreach box $boxes {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] ne $layer || [$box getDY] > 50000} {
        set pad 0
      }
      lappend fingers $box
    }
    if {$pad && [llength $fingers] > 0 && [[lindex $fingers 0] xCenter] > $middle} {
      odb::dbSWire_destroy $swire
      incr removed
    }
  }
}

puts "removed $removed bump pads east of x = [expr {$middle / 1000.0}] um"
write_def $::env(CASE_OUTPUT)
