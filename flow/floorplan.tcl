# ============================================================================
# floorplan.tcl : outline, rows, macros and pins of one level
# ============================================================================

source flow/session.tcl

read_kit
read_verilog $build/synth.v
link_design $design
read_constraints

set block       [ord::get_db_block]
set site        [find_site $site_name]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

# ---------------------------------------------------------------- area

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---------------------------------------------------------------- outline

lassign $core_margin margin_x margin_y
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_width  [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
} else {
  set core_height [expr {$core_rows * $row_height}]
  set core_sites  [expr {int(ceil(($cell_area + $macro_area) / ($core_utilization * $core_height) / $site_width))}]
  set core_width  [expr {$core_sites * $site_width}]
  set die_width   [expr {$core_width + 2 * $margin_x}]
  set die_height  [expr {$core_height + 2 * $margin_y}]
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set core_middle [expr {($core_left + $core_right) / 2}]

# ---------------------------------------------------------------- macro queries

proc macro_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc index_of {inst pattern} {
  if {![regexp $pattern [$inst getName] -> index]} {
    error "[$inst getName] does not match $pattern"
  }
  return $index
}

# Macros go onto the M4 track grid of their pins, so a position is rounded
# to that pitch, towards the inside of the core.
set macro_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]

proc on_grid {value pitch rounding} {
  if {$rounding eq "floor"} {
    return [expr {floor($value / $pitch) * $pitch}]
  }
  return [expr {round($value / $pitch) * $pitch}]
}

# ---------------------------------------------------------------- partition macros

# Each lane takes one side of the core. Its weight SRAM stands full height on
# the outer edge with its pins towards the lane, and its phasor SRAM hangs
# from the north edge at the middle, next to the phase accumulators.
if {$design eq "bfx_carrier"} {
  foreach inst [macro_instances $weight_sram] {
    set master [$inst getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set y [on_grid [expr {$core_bottom + ($core_height - $height) / 2}] $macro_pitch round]
    if {[index_of $inst {^u_[wp]sram(\d)\.}] == 0} {
      place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
    } else {
      place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] -orientation R0
    }
  }

  foreach inst [macro_instances $phasor_sram] {
    set master [$inst getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set y [on_grid [expr {$core_top - $height}] $macro_pitch floor]
    if {[index_of $inst {^u_[wp]sram(\d)\.}] == 0} {
      place_macro -macro_name [$inst getName] -location [list [expr {$core_middle - $width}] $y] -orientation R0
    } else {
      place_macro -macro_name [$inst getName] -location [list $core_middle $y] -orientation MY
    }
  }
}

# ---------------------------------------------------------------- top partitions and macros

# The partitions fill the core between the west strip of FIFO SRAMs and
# ingress, the east strip of egress and rotation and the south strip of the
# register port, test access and clock root, with one channel each way.
if {$design eq "bfx_top"} {
  set partitions [macro_instances $partition_master]
  set master [[lindex $partitions 0] getMaster]
  set partition_width  [microns [$master getWidth]]
  set partition_height [microns [$master getHeight]]

  # A level may set the array's southwest corner instead of the east and
  # south strip depths.
  if {[info exists partition_origin]} {
    lassign $partition_origin west_column south_row
    set east_column [expr {$west_column + $partition_width + $channel}]
  } else {
    set east_column [expr {$core_right - $east_strip - $partition_width}]
    set west_column [expr {$east_column - $channel - $partition_width}]
    set south_row   [expr {$core_bottom + $south_strip}]
  }
  set north_row    [expr {$south_row + $partition_height + $channel}]
  if {$east_column + $partition_width > $core_right} {
    error "partitions of $partition_width x $partition_height um do not fit the core"
  }
  if {$west_column < $core_left || $north_row + $partition_height > $core_top} {
    error "partitions of $partition_width x $partition_height um do not fit the core"
  }

  foreach inst $partitions {
    set place [dict get $partition_places [index_of $inst {^u_carrier(\d)$}]]
    set x [expr {[dict get $place column] eq "west" ? $west_column : $east_column}]
    set y [expr {[dict get $place row] eq "north" ? $north_row : $south_row}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $place orient]
  }

  foreach inst [macro_instances $fifo_sram] {
    set carrier [index_of $inst {^u_ingress(\d)\.}]
    set master [$inst getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set x $core_left
    if {[dict get $fifo_columns $carrier] eq "inner"} {
      set x [expr {$core_left + $width + $fifo_column_gap}]
    }
    set row [expr {[dict get [dict get $partition_places $carrier] row] eq "north" ? $north_row : $south_row}]
    set y [on_grid [expr {$row + ($partition_height - $height) / 2}] $macro_pitch round]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  }

  # The placer draws the logic that talks to partition pins into the
  # channels, and global routing then overflows there. Soft blockages keep
  # the channels for buffers, so that the logic stays in the strips.
  set channel_boxes [list \
    [list [expr {$west_column + $partition_width}] $south_row $east_column [expr {$north_row + $partition_height}]] \
    [list $west_column [expr {$south_row + $partition_height}] [expr {$east_column + $partition_width}] $north_row]]
  foreach box $channel_boxes {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ---------------------------------------------------------------- keep-outs

# Rows stop one halo short of every macro, so no cell stands against one.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------- pins

set horizontal_layer [dict get $pin_layers horizontal]
set vertical_layer   [dict get $pin_layers vertical]

# The partition's clock and reset stand at the middle of its south edge, and
# the top's at the southwest corner, beside the clock generator.
if {[info exists pin_middle]} {
  set fixed_ports [get_ports $pin_middle]
  set step [expr {$pin_middle_span / max(1, [llength $fixed_ports] - 1)}]
  set x [expr {$die_width / 2 - $pin_middle_span / 2}]
} else {
  set fixed_ports [get_ports $pin_corner]
  set step 2.0
  set x $pin_corner_offset
}
foreach port $fixed_ports {
  place_pin -pin_name [get_name $port] -layer $vertical_layer -location [list $x 0] \
    -force_to_die_boundary
  set x [expr {$x + $step}]
}

set placed $fixed_ports
foreach {side patterns} $pin_sides {
  set ports [get_ports $patterns]
  set_io_pin_constraint -pin_names $ports -region $side:*
  set placed [concat $placed $ports]
}

set unplaced {}
foreach port [get_ports *] {
  if {[lsearch -exact $placed $port] < 0} {
    lappend unplaced [get_name $port]
  }
}
if {[llength $unplaced]} {
  error "ports without a side: $unplaced"
}

place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -corner_avoidance 2

# ---------------------------------------------------------------- placement density

# Where a level asks for it, global placement is thinned in boxes of its
# own, given with their largest density in percent. The placement stage
# takes them out again ahead of legalization.
if {[info exists partial_blockages]} {
  foreach {x0 y0 x1 y1 density} $partial_blockages {
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setMaxDensity $density
  }
}

# ---------------------------------------------------------------- spare cells

# The outline above is sized without them.
if {[info exists spare_cells]} {
  source flow/spares.tcl
}

# ---------------------------------------------------------------- results

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $reports/floorplan.txt w]
puts $report [format "die              %8.3f x %8.3f um" $die_width $die_height]
puts $report [format "core             %8.3f x %8.3f um" $core_width $core_height]
puts $report [format "cell area        %10.1f um2" $cell_area]
puts $report [format "macro area       %10.1f um2" $macro_area]
puts $report [format "utilization      %10.1f %%" [expr {100 * $utilization}]]
if {[info exists spare_cells]} {
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  puts $report [format "spare area       %10.1f um2" $spare_area]
  puts $report [format "with spares      %10.1f %%" \
    [expr {100 * ($cell_area + $macro_area + $spare_area) / ($core_width * $core_height)}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "macro %-28s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
close $report

save_stage floorplan
