# ============================================================================
# pdn.tcl : power grid of one level
# ============================================================================

source flow/session.tcl

open_stage floorplan

# ---------------------------------------------------------------- supplies

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -pitch $rail_pitch -offset 0 -followpins
}

foreach {layer strap} $straps {
  set first GROUND
  if {[dict exists $strap starts_with]} {
    set first [dict get $strap starts_with]
  }
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset] -starts_with $first -extend_to_core_ring
}

# A third item of a connection is its via cut pitch, where the kit's spacing
# rule is wider than the default via array.
proc connect_layers {grid connections} {
  foreach connection $connections {
    lassign $connection lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $grid -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

# ---------------------------------------------------------------- bump grid

# Bump (i, j) stands at the origin plus i and j pitches. Without settings of
# its own, the origin is the bump margin from the die's corner and the grid
# fills the die.
if {[info exists bump_pitch]} {
  set die [[ord::get_db_block] getDieArea]
  if {[info exists bump_origin]} {
    lassign $bump_origin bump_x bump_y
  } else {
    set bump_x $bump_margin
    set bump_y $bump_margin
  }
  if {[info exists bump_counts]} {
    lassign $bump_counts columns rows
  } else {
    set columns [expr {int(([microns [$die dx]] - 2 * $bump_margin) / $bump_pitch) + 1}]
    set rows    [expr {int(([microns [$die dy]] - 2 * $bump_margin) / $bump_pitch) + 1}]
  }
}

# ---------------------------------------------------------------- bump bands

# The top layer fills each band between two bump columns with straps of one
# net, VDD and VSS bands in turn, so that the pads of both columns beside a
# band feed it. A band is then fed every half bump pitch along its length,
# where straps of both nets beside every column were fed only every pitch.
if {[info exists band_layer]} {
  set core      [[ord::get_db_block] getCoreArea]
  set half      [expr {$bump_pad / 2.0}]
  set pitch     [expr {$band_strap_width + $band_strap_spacing}]
  set core_west [microns [$core xMin]]
  set core_east [microns [$core xMax]]

  # The grid takes a strap's offset to its centre but wants one width clear
  # of the far core edge, so the edge bands keep a width from both edges.
  set west_edge [expr {$core_west + $band_strap_width}]
  set east_edge [expr {$core_east - $band_strap_width}]

  # Column i's VDD pads reach east when i is odd and west when i is even,
  # so the band east of an odd column is VDD, and so are both edge bands.
  for {set i -1} {$i < $columns} {incr i} {
    set west [expr {$i < 0 ? $west_edge : $bump_x + $i * $bump_pitch + $half + $band_clearance}]
    set east [expr {$i == $columns - 1 ? $east_edge : $bump_x + ($i + 1) * $bump_pitch - $half - $band_clearance}]
    set net  [expr {$i % 2 != 0 ? "VDD" : "VSS"}]
    set count [expr {int(($east - $west - $band_strap_width) / $pitch) + 1}]
    set first [expr {($west + $east - ($count - 1) * $pitch) / 2.0}]
    for {set k 0} {$k < $count} {incr k} {
      add_pdn_stripe -grid core -layer $band_layer -width $band_strap_width -nets $net \
        -offset [expr {$first + $k * $pitch - $core_west}] -number_of_straps 1 -pitch $bump_pitch \
        -extend_to_core_ring
    }
  }
}

connect_layers core $grid_connections

# ---------------------------------------------------------------- macro grids

# Over each partition the level may set denser straps of its own, placed on
# the core grid's pattern as if that were denser everywhere.
if {[info exists partition_straps]} {
  set core [[ord::get_db_block] getCoreArea]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set grid partition_[$inst getName]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [$inst getName] \
      -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    set origin [microns [expr {[[$inst getBBox] xMin] - [$core xMin]}]]
    set middle [microns [expr {[[$inst getBBox] xCenter] - [[$inst getBBox] xMin]}]]
    foreach {layer strap} $partition_straps {
      set pitch  [dict get $strap pitch]
      set offset [expr {[dict get $strap offset] - $origin}]
      set offset [expr {$offset - $pitch * floor($offset / $pitch)}]
      set extent {}
      if {[dict exists $strap span]} {
        set start  [expr {$middle - [dict get $strap span] / 2.0}]
        set offset [expr {$offset + $pitch * ceil(($start - $offset) / $pitch)}]
        set extent [list -number_of_straps [expr {int(ceil([dict get $strap span] / $pitch))}]]
      }
      add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch $pitch -offset $offset -starts_with POWER {*}$extent
    }
    connect_layers $grid $partition_connections
  }
}

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

connect_layers macros $macro_connections

pdngen

# ---------------------------------------------------------------- bumps

# Each bump lands on a comb of M9 fingers, one over each M8 strap under the
# pad. The fingers over M8 of the bump's own net take via arrays down to it
# along the pad, so that the bump feeds M8 and the layers below it where it
# stands. All fingers reach across the M9 straps of the bump's net beside
# the pad. The fingers keep to M9's maximum width, which a solid pad breaks.
# The place of each finger is written for the sign-off sources.
if {[info exists bump_pitch]} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M9]
  set below [[ord::get_db_tech] findLayer M8]
  set half  [dbu [expr {$bump_pad / 2.0}]]
  set report  [open $reports/bumps.txt w]
  set fingers [open $reports/bump_fingers.txt w]
  puts $report  [format "%-4s %8s %8s" net x_um y_um]
  puts $fingers [format "%-4s %8s %8s %8s %8s %8s" net x_um y_um west_um east_um vias]

  # the grid's own M8 to M9 via array where a band strap crosses M8
  set pad_via ""
  foreach via [$block getVias] {
    set top ""
    set bottom ""
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} { set top $box }
      if {[$box getTechLayer] eq $below} { set bottom $box }
    }
    if {$top ne "" && $bottom ne "" && [$top getDX] == [dbu $band_strap_width]} {
      set pad_via $via
      break
    }
  }
  if {$pad_via eq ""} {
    error "no M8 to M9 via array of the band straps' width"
  }
  set via_pitch [dbu [expr {$band_strap_width + $band_strap_spacing}]]
  set via_count [expr {int((2 * $half - [dbu $band_strap_width]) / $via_pitch) + 1}]

  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set net [$block findNet [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]]
      set x [dbu [expr {$bump_x + $i * $bump_pitch}]]
      set y [dbu [expr {$bump_y + $j * $bump_pitch}]]

      # the M9 straps of the bump's net on the nearer side
      set strap ""
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] eq $layer && ![$box isVia] && [$box getDY] > 2 * $half
              && ($strap eq "" || abs([$box xCenter] - $x) < abs([$strap xCenter] - $x))} {
            set strap $box
          }
        }
      }
      if {$strap eq "" || abs([$strap xCenter] - $x) > [dbu [expr {$bump_pitch / 2}]]} {
        error "bump ($i, $j) of [$net getName] has no strap beside it"
      }
      set west [expr {min([$strap xMin], $x - $half)}]
      set east [expr {max([$strap xMax], $x + $half)}]
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] eq $layer && ![$box isVia] && [$box getDY] > 2 * $half
              && abs([$box xCenter] - $x) < [dbu [expr {$bump_pitch - $bump_pad / 2.0}]]
              && ([$box xCenter] < $x) == ([$strap xCenter] < $x)} {
            set west [expr {min($west, [$box xMin])}]
            set east [expr {max($east, [$box xMax])}]
          }
        }
      }

      # the M8 straps of either net that lie under the pad
      set rails {}
      foreach other {VDD VSS} {
        foreach swire [[$block findNet $other] getSWires] {
          foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $below && ![$box isVia]
                && [$box yMin] >= $y - $half && [$box yMax] <= $y + $half
                && [$box xMin] <= $x - $half && [$box xMax] >= $x + $half} {
              lappend rails [list [$box yMin] [$box yMax] $other]
            }
          }
        }
      }
      if {[llength $rails] == 0} {
        error "bump ($i, $j) of [$net getName] has no M8 strap under it"
      }

      set pad [odb::dbSWire_create $net ROUTED]
      foreach rail [lsort -integer -index 0 $rails] {
        lassign $rail bottom top other
        odb::dbSBox_create $pad $layer $west $bottom $east $top STRIPE
        set vias 0
        if {$other eq [$net getName]} {
          set first [expr {$x - $half + [dbu $band_strap_width] / 2}]
          for {set k 0} {$k < $via_count} {incr k} {
            odb::dbSBox_create $pad $pad_via [expr {$first + $k * $via_pitch}] \
              [expr {($bottom + $top) / 2}] STRIPE
            incr vias
          }
        }
        puts $fingers [format "%-4s %8.3f %8.3f %8.3f %8.3f %8d" [$net getName] [microns $x] \
          [microns [expr {($bottom + $top) / 2}]] [microns $west] [microns $east] $vias]
      }
      puts $report [format "%-4s %8.3f %8.3f" [$net getName] [microns $x] [microns $y]]
    }
  }
  close $report
  close $fingers
}

# ---------------------------------------------------------------- check

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
