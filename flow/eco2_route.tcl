# ============================================================================
# eco2_route.tcl : changed nets routed with every other wire held
# ============================================================================

source flow/session.tcl

# The router moves neighbouring nets and clock trunks on an incremental run
# whatever their wire type, so this scratch session reads the edited DEF and
# makes every other routed net special, with its shapes as special wires.
# Only the changed nets are then left to route.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $build/eco2_trim.def
set block [ord::get_db_block]

set changed {}
set file [open $build/reports/eco2_nets.txt]
while {[gets $file name] >= 0} {
  lappend changed $name
}
close $file

# ---------------------------------------------------------------- held wires

# Rectangles come from the shape iterator with their extensions and patches,
# vias from the decoder with their origin.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    incr count
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set step [$decoder next]
    if {$step == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$step == $odb::dbWireDecoder_POINT || $step == $odb::dbWireDecoder_POINT_EXT || $step == $odb::dbWireDecoder_PATH
        || $step == $odb::dbWireDecoder_JUNCTION || $step == $odb::dbWireDecoder_SHORT || $step == $odb::dbWireDecoder_VWIRE} {
      continue
    }
    if {$step == $odb::dbWireDecoder_TECH_VIA} {
      lassign [$decoder getPoint] x y
      odb::dbSBox_create $swire [$decoder getTechVia] $x $y NONE
      incr count
    } elseif {$step == $odb::dbWireDecoder_VIA} {
      lassign [$decoder getPoint] x y
      odb::dbSBox_create $swire [$decoder getVia] $x $y NONE
      incr count
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $changed [$net getName]] >= 0} {
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
puts "held nets: $held with $shapes shapes"

# ---------------------------------------------------------------- route

# The changed nets stay on M2 to M5, so M1 and the layers from M6 up keep
# the signed-off wires exactly.
set_routing_layers -signal M2-M5
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $build/reports/eco2_route_drc.rpt \
  -verbose 1

write_def $build/eco2_scratch.def
