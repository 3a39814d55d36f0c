# ============================================================================
# eco.tcl : changed register units on the routed top
# ============================================================================

source flow/session.tcl
source flow/reports.tcl
source flow/corners.tcl
source $::env(FINISH_CONFIG)

# ---------------------------------------------------------------- changed units

# Cells of these instances of the release are removed, and the units of the
# patched RTL take their place: the register front end and its queue drain.
set removed_instances {u_reg_front}

# Each top-level signal at the boundary of the changed units is found in the
# release database: at a port buffer's output, at the output of a register
# that stays, on the net that a removed register drove, or on the leaves of
# a clock tree below its multiplexer. Register outputs are QN only, so a
# register's net carries the inverted value. Signals that only join new
# units get new nets.
set boundary_signals {
  reg_req       {port     reg_req}
  reg_we        {port     reg_we}
  reg_addr      {port     reg_addr}
  reg_wdata     {port     reg_wdata}
  reg_rst_n     {port     reg_rst_n}
  reg_ack       {replaced u_reg_front.reg_ack}
  reg_rdata     {replaced u_reg_front.reg_rdata}
  drain_request {replaced u_reg_front.request}
  hold_we       {replaced u_reg_front.hold_we}
  hold_addr     {replaced u_reg_front.hold_addr}
  hold_wdata    {replaced u_reg_front.hold_wdata}
  core_up       {register u_reg_engine.core_up}
  core_idle     {register u_reg_engine.core_idle}
  core_ack      {register u_reg_engine.core_ack}
  core_rdata    {register u_reg_engine.core_rdata}
  reg_reset_n   {register u_reg_reset_sync.sync_out}
  top_reset_n   {register top_reset_n}
  reg_core_clk  {tree     u_reg_clk_mux.u_mux}
  core_clk      {tree     u_clk_mux.u_mux}
}

set boundary_inverter INVx1_ASAP7_75t_R

# release paths left with less hold than this at either corner are repaired
set release_hold_margin 10

# New cells start within this distance of the removed ones, below the
# partitions, and the legalizer takes them from there.
set placement_reach 20.0

# cells and ports of the units, as synthesized alone
source $::env(ECO_UNITS)

# ============================================================================
# Procedures
# ============================================================================

# ---------------------------------------------------------------- run time

set step_start [clock milliseconds]
set step_times {}

proc step_done {name} {
  set now [clock milliseconds]
  lappend ::step_times $name [expr {($now - $::step_start) / 1000.0}]
  set ::step_start $now
  puts "eco: step $name done"
}

proc report_steps {file} {
  set report [open $file w]
  puts $report [format "%-18s %9s" step seconds]
  set total 0.0
  foreach {name seconds} $::step_times {
    puts $report [format "%-18s %9.1f" $name $seconds]
    set total [expr {$total + $seconds}]
  }
  puts $report [format "%-18s %9.1f" total $total]
  close $report
}

# ---------------------------------------------------------------- queries

proc is_input {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}}]
}

proc is_output {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[is_output $iterm]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[is_input $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_new {name} {
  return [expr {![dict exists $::start_places $name] || [dict exists $::new_cells $name]}]
}

# ---------------------------------------------------------------- edits

# Every net whose pins change loses its wires before the incremental route,
# and every net that loses a load is looked at by the sweep.
set touched_nets [dict create]
set lost_load    [dict create]
set new_cells    [dict create]
set removed      [dict create]

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched_nets $old 1
    dict set ::lost_load $old 1
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::touched_nets $net 1
  }
}

proc destroy_net {net} {
  dict unset ::touched_nets $net
  dict unset ::lost_load $net
  odb::dbNet_destroy $net
}

proc remove_cell {inst} {
  set name [$inst getName]
  dict set ::removed $name [list [[$inst getMaster] getName] {*}[centre $inst]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets $net
      dict set ::touched_nets $net 1
      dict set ::lost_load $net 1
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      destroy_net $net
    }
  }
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc new_cell {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "cell $name cannot be created"
  }
  dict set ::new_cells $name 1
  return $inst
}

# ---------------------------------------------------------------- start

proc record_start {} {
  global block start_places
  set start_places [dict create]
  foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getName]]
  }
}

# Cells on every clock path, from the clock ports down to the register and
# block clock pins. The sweep never takes them. The clock ports are known
# by their nets, which the clock tree stage marked.
proc find_clock_network {} {
  global block clock_cells
  set clock_cells [dict create]
  set frontier {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} {
      lappend frontier $net
    }
  }
  set seen [dict create]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
      }
      dict set clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[is_output $output] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  puts "eco: [dict size $clock_cells] cells on clock paths"
}

# Leaf nets below a clock multiplexer: nets of its buffer tree that drive
# register clock pins.
proc tree_leaves {root_name} {
  global block
  set root [$block findInst $root_name]
  if {$root eq "NULL"} {
    error "no clock tree root $root_name"
  }
  set leaves {}
  set most 0
  set frontier [list [[$root findITerm Y] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set sinks 0
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
      set most [expr {max($most, $sinks)}]
    }
  }
  if {![llength $leaves]} {
    error "the clock tree below $root_name has no register leaves"
  }
  return [list $leaves $most]
}

# ---------------------------------------------------------------- scan chains

# The source of a chain link, back through the hold and repair buffers: a
# cell, or the port that drives the net.
proc chain_source {net} {
  while {1} {
    set iterm [driver_of $net]
    if {$iterm eq ""} {
      return [list "" [lindex [$net getBTerms] 0]]
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      return [list $inst ""]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Chains of the top's own scan ports, each from the gate of its scan input
# to the gate of its scan output, with the flops in order.
proc trace_scan_chains {} {
  global block scan_chains scan_first_port scan_enable_port
  set successor [dict create]
  set scan_flops 0
  set enables [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    incr scan_flops
    dict incr enables [[$inst findITerm SE] getNet]
    set link [[$inst findITerm SI] getNet]
    if {$link eq "NULL"} {
      error "the scan input of [$inst getName] is not connected"
    }
    lassign [chain_source $link] source port
    if {$source eq ""} {
      error "the scan input of [$inst getName] comes from [expr {$port eq "" ? "no driver" : "a port"}]"
    }
    if {[dict exists $successor [$source getName]]} {
      error "[$source getName] feeds two scan inputs"
    }
    dict set successor [$source getName] [$inst getName]
  }

  set heads [dict create]
  dict for {source first} $successor {
    set inst [$block findInst $source]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![is_input $iterm]} {
        continue
      }
      lassign [chain_source [$iterm getNet]] - port
      if {$port ne "" && [regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
        dict set heads $index $source
      }
    }
  }

  set chains [dict create]
  set tails [dict create]
  set members 0
  for {set index $scan_first_port} {$index < $scan_first_port + $scan_chains} {incr index} {
    lassign [chain_source [[$block findBTerm "scan_out\[$index\]"] getNet]] gate
    set last ""
    foreach iterm [$gate getITerms] {
      if {![is_input $iterm]} {
        continue
      }
      lassign [chain_source [$iterm getNet]] source
      if {$source eq "" || ![string match SDFH* [[$source getMaster] getName]]} {
        continue
      }
      dict set tails $index [list [$gate getName] [[$iterm getMTerm] getName]]
      set last [$source getName]
    }
    if {![dict exists $heads $index]} {
      error "no chain starts at scan_in\[$index\]"
    }
    set flops {}
    set name [dict get $heads $index]
    while {[dict exists $successor $name]} {
      set name [dict get $successor $name]
      lappend flops $name
    }
    if {[lindex $flops end] ne $last} {
      error "chain $index ends on [lindex $flops end], but $last drives its scan output"
    }
    dict set chains $index $flops
    incr members [llength $flops]
  }
  if {$members != $scan_flops} {
    error "the top's chains hold $members of its $scan_flops scan flops"
  }
  set most 0
  dict for {net count} $enables {
    set most [expr {max($most, $count)}]
  }
  return [list $chains $heads $tails $most]
}

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# ---------------------------------------------------------------- boundary

proc find_register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name in the release database"
  }
  return [dict get $registers $name]
}

# A register's output reaches its loads through a tree of buffers and
# inverters. The new loads take the net of that tree whose driver is
# nearest to the changed units, with its polarity, so that the tree of the
# release keeps its shape.
proc nearest_tap {net anchor} {
  set best ""
  set frontier [list [list $net inverted]]
  while {[llength $frontier]} {
    lassign [lindex $frontier end] net polarity
    set frontier [lrange $frontier 0 end-1]
    set gap [distance [centre [[driver_of $net] getInst]] $anchor]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net $polarity]
    }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend frontier [list [[$inst findITerm Y] getNet] $polarity]
      } elseif {[string match INV* $master]} {
        lappend frontier [list [[$inst findITerm Y] getNet] [expr {$polarity eq "true" ? "inverted" : "true"}]]
      }
    }
  }
  return [lrange $best 1 2]
}

# Each top-level bit at a unit's port becomes a source net with its
# polarity, a target net that must carry the inverted value, a clock tree,
# or a new net between the units.
proc resolve_boundary {} {
  global block eco_unit eco_units boundary_signals boundary trees registers
  set registers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
      set plain [string map {\\ {}} [$inst getName]]
      dict set registers [lindex [split $plain \$] 0] $inst
    }
  }

  # the middle of the cells to be removed, where the new ones will stand
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    foreach instance $::removed_instances {
      if {[string first "$instance." [$inst getName]] == 0} {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {!$count} {
    error "no cell of $::removed_instances in the release database"
  }
  set anchor [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

  set boundary [dict create]
  set trees [dict create]
  foreach instance $eco_units {
    foreach port [dict get $eco_unit $instance ports] {
      lassign $port bit direction net top
      if {$top eq "" || [dict exists $boundary $top]} {
        continue
      }
      if {![regexp {^(\w+)(?:\[(\d+)\])?$} $top -> signal index]} {
        error "$instance.$bit joins $top, which is no signal bit"
      }
      if {![dict exists $boundary_signals $signal]} {
        dict set boundary $top [list internal ""]
        continue
      }
      lassign [dict get $boundary_signals $signal] kind name
      set key [expr {$index eq "" ? $name : "$name\[$index\]"}]
      switch $kind {
        port {
          set bterm [$block findBTerm $key]
          if {$bterm eq "NULL"} {
            error "no port $key"
          }
          set loads [loads_of [$bterm getNet]]
          if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            error "port $key has no single input buffer"
          }
          set buffer [[lindex $loads 0] getInst]
          dict set boundary $top [list source [[$buffer findITerm Y] getNet] true]
        }
        register {
          set inst [find_register $key]
          dict set boundary $top [list source {*}[nearest_tap [[$inst findITerm QN] getNet] $anchor]]
        }
        replaced {
          set inst [find_register $key]
          dict set boundary $top [list target [[$inst findITerm QN] getNet] inverted]
        }
        tree {
          if {![dict exists $trees $name]} {
            dict set trees $name [tree_leaves $name]
          }
          dict set boundary $top [list tree $name]
        }
        default {
          error "unknown kind $kind of $signal"
        }
      }
    }
  }
}

# ---------------------------------------------------------------- removal

proc remove_old_registers {instances} {
  global block removed_scan_inputs
  set removed_scan_inputs [dict create]
  set doomed {}
  foreach inst [$block getInsts] {
    foreach instance $instances {
      if {[string first "$instance." [$inst getName]] == 0} {
        lappend doomed $inst
      }
    }
  }
  foreach inst $doomed {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set removed_scan_inputs [$inst getName] [[$inst findITerm SI] getNet]
    }
    remove_cell $inst
  }
  puts "eco: [llength $doomed] cells of $instances removed"
}

# A removed flop's successor takes the net that fed the removed flop, so
# the hold buffers of that link stay in the chain.
proc rejoin_scan_chains {} {
  global block chains chain_tails removed_scan_inputs
  dict for {index flops} $chains {
    set kept {}
    set entry ""
    foreach name $flops {
      if {[dict exists $removed_scan_inputs $name]} {
        if {$entry eq ""} {
          set entry [dict get $removed_scan_inputs $name]
        }
        continue
      }
      if {$entry ne ""} {
        move_pin [[$block findInst $name] findITerm SI] $entry
        set entry ""
      }
      lappend kept $name
    }
    if {$entry ne ""} {
      lassign [dict get $chain_tails $index] gate pin
      move_pin [[$block findInst $gate] findITerm $pin] $entry
    }
    dict set chains $index $kept
  }
}

# ---------------------------------------------------------------- insertion

# Flops take the scan flop of their size, as the release's swap does, but
# for the first stages of synchronizers.
proc scan_master {master name} {
  global scan_exclude_names
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    return ""
  }
  set plain [string map {\\ {}} $name]
  foreach pattern $scan_exclude_names {
    if {[regexp $pattern $plain]} {
      return ""
    }
  }
  return SDFHx${size}_ASAP7_75t_$flavour
}

proc insert_unit {instance} {
  global db block eco_unit boundary trees boundary_inverter clock_nets new_scan_flops
  set cells [dict get $eco_unit $instance cells]
  set ports [dict get $eco_unit $instance ports]

  # drivers and loads of every unit net
  set drivers [dict create]
  set loads [dict create]
  set port_nets [dict create]
  foreach cell $cells {
    lassign $cell name master pins
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
      error "no cell $master for $name"
    }
    foreach {pin net} $pins {
      set mterm [$master_object findMTerm $pin]
      if {[$mterm getIoType] eq "OUTPUT"} {
        dict set drivers $net [list $name $master $pin]
      } else {
        dict lappend loads $net [list $name $master $pin]
      }
    }
  }
  foreach port $ports {
    dict set port_nets [lindex $port 2] 1
  }
  set cell_pins [dict create]
  foreach cell $cells {
    dict set cell_pins [lindex $cell 0] [lindex $cell 2]
  }

  set map [dict create]
  set dropped [dict create]
  set inverters {}

  # Outputs first. A port that an inverter drives from a flop's QN gives
  # that QN net to the target, which then needs no inverter of its own.
  foreach port $ports {
    lassign $port bit direction net top
    if {$direction ne "output" || $top eq ""} {
      continue
    }
    lassign [dict get $boundary $top] kind target polarity
    switch $kind {
      internal {
        dict set map $net [internal_net $top]
      }
      target {
        set absorbed 0
        if {[dict exists $drivers $net]} {
          lassign [dict get $drivers $net] driver master
          if {[string match INV* $master]} {
            set input [dict get [dict get $cell_pins $driver] A]
            if {![dict exists $port_nets $input] && ![dict exists $map $input]} {
              dict set map $input $target
              set absorbed 1
              if {![dict exists $loads $net]} {
                dict set dropped $driver 1
              }
            }
          }
        }
        if {!$absorbed} {
          lappend inverters [list [inverter_name $instance $bit] [list unit $net] [list db $target]]
        }
      }
      default {
        error "$instance.$bit drives $top, which the release has as a $kind"
      }
    }
  }

  # Inputs. An inverted source goes straight to the unit's own inverters of
  # that port, and through a new inverter to its other loads.
  foreach port $ports {
    lassign $port bit direction net top
    if {$direction ne "input"} {
      continue
    }
    if {$top eq ""} {
      error "$instance.$bit is not connected"
    }
    lassign [dict get $boundary $top] kind source polarity
    switch $kind {
      internal {
        dict set map $net [internal_net $top]
      }
      source {
        if {$polarity eq "true"} {
          dict set map $net $source
          continue
        }
        set others 0
        foreach load [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}] {
          lassign $load name master
          set output [expr {[string match INV* $master] ? [dict get [dict get $cell_pins $name] Y] : ""}]
          if {$output ne "" && ![dict exists $port_nets $output] && ![dict exists $map $output]} {
            dict set map $output $source
            dict set dropped $name 1
          } else {
            incr others
          }
        }
        if {$others} {
          lappend inverters [list [inverter_name $instance $bit] [list db $source] [list unit $net]]
        }
      }
      tree {
        set temporary [new_net $net]
        dict set map $net $temporary
        lappend clock_nets [list $temporary $source]
      }
      default {
        error "$instance.$bit reads $top, which the release has as a $kind"
      }
    }
  }

  # nets that stay inside the unit
  foreach cell $cells {
    lassign $cell name master pins
    if {[dict exists $dropped $name]} {
      continue
    }
    foreach {pin net} $pins {
      if {![dict exists $map $net]} {
        dict set map $net [new_net $net]
      }
    }
  }
  foreach inverter $inverters {
    foreach end [lrange $inverter 1 2] {
      lassign $end kind net
      if {$kind eq "unit" && ![dict exists $map $net]} {
        dict set map $net [new_net $net]
      }
    }
  }

  # cells
  set count 0
  set nets {}
  foreach cell $cells {
    lassign $cell name master pins
    if {[dict exists $dropped $name]} {
      continue
    }
    set scan [scan_master $master $name]
    set inst [new_cell [expr {$scan eq "" ? $master : $scan}] $name]
    foreach {pin net} $pins {
      move_pin [$inst findITerm $pin] [dict get $map $net]
      lappend nets [dict get $map $net]
    }
    if {$scan ne ""} {
      lappend new_scan_flops $name
    }
    incr count
  }
  foreach inverter $inverters {
    set inst [new_cell $boundary_inverter [lindex $inverter 0]]
    foreach pin {A Y} end [lrange $inverter 1 2] {
      lassign $end kind net
      if {$kind eq "unit"} {
        set net [dict get $map $net]
      }
      move_pin [$inst findITerm $pin] $net
      lappend nets $net
    }
  }

  lappend ::unit_nets {*}$nets
  puts "eco: $instance: $count cells, [llength $inverters] boundary inverters, [dict size $dropped] inverters taken by the boundary"
}

# Every net of the units has one driver, but the clock nets still to be
# joined to their trees.
proc check_unit_nets {} {
  global block unit_nets clock_nets
  set temporary {}
  foreach item $clock_nets {
    lappend temporary [lindex $item 0]
  }
  foreach net [lsort -unique $unit_nets] {
    if {$net in $temporary} {
      continue
    }
    set drivers 0
    foreach iterm [$net getITerms] {
      incr drivers [is_output $iterm]
    }
    foreach bterm [$net getBTerms] {
      incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
    }
    if {$drivers != 1} {
      error "net [$net getName] has $drivers drivers"
    }
  }
}

proc inverter_name {instance bit} {
  return "$instance.invert_[string map {[ \\[ ] \\]} $bit]"
}

proc internal_net {top} {
  global block
  set name [string map {[ \\[ ] \\]} $top]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [new_net $name]
  }
  return $net
}

# ---------------------------------------------------------------- sweep

# A cell of the release whose outputs no longer reach a load goes, and so
# do the cells that fed only it. Registers, ports' cells, clock cells, taps
# and blocks stay.
proc removable {inst} {
  global clock_cells
  set name [$inst getName]
  set master [$inst getMaster]
  if {[is_new $name] || [dict exists $clock_cells $name] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[$master isBlock] || [$master isSequential] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

proc sweep_dead_cells {} {
  global block lost_load
  set candidates {}
  dict for {net -} $lost_load {
    set iterm [driver_of $net]
    if {$iterm ne ""} {
      lappend candidates [[$iterm getInst] getName]
    }
  }
  set swept 0
  while {[llength $candidates]} {
    set name [lindex $candidates end]
    set candidates [lrange $candidates 0 end-1]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![removable $inst]} {
      continue
    }
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[is_output $iterm] && ([llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0)} {
        set live 1
      } elseif {[is_input $iterm]} {
        lappend inputs [$net getName]
      }
    }
    if {$live} {
      continue
    }
    remove_cell $inst
    incr swept
    foreach input $inputs {
      set net [$block findNet $input]
      if {$net eq "NULL"} {
        continue
      }
      set iterm [driver_of $net]
      if {$iterm ne ""} {
        lappend candidates [[$iterm getInst] getName]
      }
    }
  }
  puts "eco: $swept cells swept"
}

# ---------------------------------------------------------------- placement

# The new cells start at the places of the removed registers of their name,
# the type suffix aside, or at the mean place of what they connect to,
# within reach of the removed cells and below the partitions.
proc place_new_cells {reach} {
  global block new_cells removed clock_nets
  set xs {}
  set ys {}
  dict for {name item} $removed {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set core [$block getCoreArea]
  set top [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      set top [expr {min($top, [[$inst getBBox] yMin])}]
    }
  }
  set left   [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $reach)}]
  set right  [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $reach)}]
  set bottom [$core yMin]
  set top    [expr {min($top, [tcl::mathfunc::max {*}$ys] + $reach)}]
  set middle [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]

  set skipped [dict create]
  foreach item $clock_nets {
    dict set skipped [lindex $item 0] 1
  }
  set bases [dict create]
  dict for {name item} $removed {
    if {[string first \$ $name] > 0} {
      dict set bases [lindex [split $name \$] 0] [lrange $item 1 2]
    }
  }
  set places [dict create]
  set movable {}
  dict for {name -} $new_cells {
    set base [lindex [split $name \$] 0]
    if {[string first \$ $name] > 0 && [dict exists $bases $base]} {
      dict set places $name [dict get $bases $base]
    } else {
      dict set places $name $middle
      lappend movable $name
    }
  }

  for {set round 0} {$round < 10} {incr round} {
    foreach name $movable {
      set inst [$block findInst $name]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $skipped $net] || [[$iterm getMTerm] getSigType] ni {SIGNAL}} {
          continue
        }
        set others [concat [$net getITerms] [$net getBTerms]]
        if {[llength $others] > 40} {
          continue
        }
        foreach other $others {
          if {[string match *dbBTerm $other]} {
            set box [$other getBBox]
            set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          } else {
            set peer [[$other getInst] getName]
            if {$peer eq $name} {
              continue
            }
            set place [expr {[dict exists $places $peer] ? [dict get $places $peer] : [centre [$other getInst]]}]
          }
          set sum_x [expr {$sum_x + [lindex $place 0]}]
          set sum_y [expr {$sum_y + [lindex $place 1]}]
          incr count
        }
      }
      if {$count} {
        set x [expr {min(max($sum_x / $count, $left), $right)}]
        set y [expr {min(max($sum_y / $count, $bottom), $top)}]
        dict set places $name [list $x $y]
      }
    }
  }

  dict for {name place} $places {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    lassign $place x y
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
  puts "eco: [dict size $places] new cells placed near the removed ones, [llength $movable] by their nets"
}

# Every cell of the release is held while new cells are legalized, and gets
# its own status back afterwards.
proc lock_old_cells {} {
  global block held_status
  set held_status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_new $name]} {
      dict set held_status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_old_cells {} {
  global block held_status
  dict for {name status} $held_status {
    [$block findInst $name] setPlacementStatus $status
  }
}

proc check_old_places {} {
  global block start_places removed new_cells
  set moved {}
  dict for {name place} $start_places {
    if {[dict exists $removed $name] || [dict exists $new_cells $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "cell $name of the release is gone, and was not removed by the ECO"
    }
    lassign $place x y orient master
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient
        || [[$inst getMaster] getName] ne $master} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "[llength $moved] cells of the release moved or changed: [lrange $moved 0 9]"
  }
}

# ---------------------------------------------------------------- clocks

# Each new clock pin joins the nearest leaf of its own tree. A leaf takes no
# more sinks than the fullest leaf of the release, or than an even share of
# the tree's sinks where that is more.
proc join_clock_leaves {} {
  global block trees clock_nets
  foreach item $clock_nets {
    lassign $item temporary root
    lassign [dict get $trees $root] leaves most
    set pins [loads_of $temporary]
    set counts [dict create]
    set total [llength $pins]
    foreach leaf $leaves {
      dict set counts $leaf [llength [loads_of $leaf]]
      incr total [dict get $counts $leaf]
    }
    set room [expr {max($most, int(ceil(double($total) / [llength $leaves])))}]

    set pairs {}
    foreach pin $pins {
      set place [centre [$pin getInst]]
      foreach leaf $leaves {
        lappend pairs [list [distance $place [centre [[driver_of $leaf] getInst]]] $pin $leaf]
      }
    }
    set joined [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair - pin leaf
      if {[dict exists $joined $pin] || [dict get $counts $leaf] >= $room} {
        continue
      }
      move_pin $pin $leaf
      dict set joined $pin 1
      dict incr counts $leaf
    }
    if {[dict size $joined] != [llength $pins]} {
      error "clock pins of [$temporary getName] found no leaf with room"
    }
    destroy_net $temporary
    puts "eco: [llength $pins] clock pins joined the leaves of $root, at most $room sinks a leaf"
  }
}

# ---------------------------------------------------------------- scan

# The new scan flops' enables join the nearest enable net of the release,
# each of which keeps to the largest load count it had.
proc join_scan_enable {} {
  global block new_scan_flops scan_enable_most
  if {![llength $new_scan_flops]} {
    return
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_new [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    lassign [centre $inst] x y
    if {![dict exists $nets $net]} {
      dict set nets $net [list 0 0 0]
    }
    lassign [dict get $nets $net] count sum_x sum_y
    dict set nets $net [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  foreach name [lsort $new_scan_flops] {
    set inst [$block findInst $name]
    set place [centre $inst]
    set best ""
    dict for {net item} $nets {
      lassign $item count sum_x sum_y
      if {$count >= $scan_enable_most} {
        continue
      }
      set gap [distance $place [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      error "no scan enable net has room for $name"
    }
    move_pin [$inst findITerm SE] $best
    lassign [dict get $nets $best] count sum_x sum_y
    dict set nets $best [list [incr count] $sum_x $sum_y]
  }
}

# The new scan flops form one chain by placement, which goes into the top
# chain link where it adds the least wire and the chain stays in its limit.
# The flops of one clock leaf follow each other, the leaves in placement
# order, because a plain serpentine crossed between the front end's and
# the drain's trees at almost every step and took 560 hold buffers
# against 320.
proc splice_scan_chain {band} {
  global block chains chain_heads chain_tails new_scan_flops scan_chain_limit
  if {![llength $new_scan_flops]} {
    return
  }
  set groups [dict create]
  foreach name $new_scan_flops {
    set inst [$block findInst $name]
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set leaders {}
  dict for {leaf insts} $groups {
    lappend leaders [[driver_of $leaf] getInst]
  }
  set ordered {}
  foreach leader [serpentine $leaders $band] {
    lappend ordered {*}[serpentine [dict get $groups [[$leader findITerm Y] getNet]] $band]
  }
  set first [centre [lindex $ordered 0]]
  set last [centre [lindex $ordered end]]

  # Only a link between two cells of the south strip is broken, so that
  # the new links stay in the strip and no release link is stretched.
  set strip_top [expr {[[$block getCoreArea] yMin] + [dbu $::south_strip]}]
  set best ""
  dict for {index flops} $chains {
    if {[llength $flops] + [llength $ordered] > $scan_chain_limit} {
      continue
    }
    set names [list [dict get $chain_heads $index] {*}$flops [lindex [dict get $chain_tails $index] 0]]
    for {set position 0} {$position < [llength $names] - 1} {incr position} {
      set before [centre [$block findInst [lindex $names $position]]]
      set after [centre [$block findInst [lindex $names $position+1]]]
      if {[lindex $before 1] > $strip_top || [lindex $after 1] > $strip_top} {
        continue
      }
      set cost [expr {[distance $before $first] + [distance $last $after] - [distance $before $after]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $position]
      }
    }
  }
  if {$best eq ""} {
    error "no top chain has room for [llength $ordered] more flops"
  }
  lassign $best cost index position
  set flops [dict get $chains $index]

  # the link that the new chain breaks
  if {$position == [llength $flops]} {
    lassign [dict get $chain_tails $index] gate pin
    set receiver [[$block findInst $gate] findITerm $pin]
  } else {
    set receiver [[$block findInst [lindex $flops $position]] findITerm SI]
  }
  set entry [$receiver getNet]

  foreach inst $ordered {
    move_pin [$inst findITerm SI] $entry
    set entry [[$inst findITerm QN] getNet]
    if {$entry eq "NULL"} {
      set entry [new_net "[$inst getName]_scan"]
      move_pin [$inst findITerm QN] $entry
    }
  }
  move_pin $receiver $entry

  set names {}
  foreach inst $ordered {
    lappend names [$inst getName]
  }
  dict set chains $index [linsert $flops $position {*}$names]
  puts "eco: [llength $names] new scan flops go into chain $index after position $position"
}

# ---------------------------------------------------------------- routing

proc clear_touched_wires {} {
  global block touched_nets new_cells
  dict for {name -} $new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched_nets [$iterm getNet] 1
      }
    }
  }
  set cleared 0
  dict for {net -} $touched_nets {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: wires of $cleared of [dict size $touched_nets] touched nets cleared"
  set touched_nets [dict create]
}

# ---------------------------------------------------------------- repair

# Cells of the release, their nets and the clock nets are held, so that
# repair changes the new cells and the nets they touch only.
proc hold_old_design {{signal_nets held}} {
  global block held_cells held_nets new_cells clock_cells
  set held_cells [dict create]
  set held_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_new $name]} {
      dict set held_cells $name [$inst isDoNotTouch]
      $inst setDoNotTouch 1
    }
  }
  set free [dict create]
  foreach inst [$block getInsts] {
    if {![is_new [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        dict set free $net 1
      }
    }
  }
  # With free nets, only nets driven from the south strip may change, so
  # that release paths elsewhere keep their cells and wires.
  set strip_top [expr {[[$block getCoreArea] yMin] + [dbu $::south_strip]}]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [driver_of $net]
    if {$signal_nets eq "free" && ($driver eq "" || [lindex [centre [$driver getInst]] 1] > $strip_top)} {
      dict set held_nets [$net getName] [$net isDoNotTouch]
      $net setDoNotTouch 1
      continue
    }
    if {[$net getSigType] eq "CLOCK" || (![dict exists $free $net] && $signal_nets eq "held")} {
      dict set held_nets [$net getName] [$net isDoNotTouch]
      $net setDoNotTouch 1
    }
  }
  puts "eco: repair may change [expr {[llength [$block getInsts]] - [dict size $held_cells]}] cells and [dict size $free] nets"
}

# Cells that repair added take the prefix eco_, so that they are told
# apart from the release's by name.
proc release_old_design {} {
  global block held_cells held_nets new_cells eco_units
  dict for {name state} $held_cells {
    [$block findInst $name] setDoNotTouch $state
  }
  dict for {name state} $held_nets {
    [$block findNet $name] setDoNotTouch $state
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_new $name] || [dict exists $new_cells $name]} {
      continue
    }
    $inst rename eco_$name
    dict set new_cells eco_$name 1
  }
}

# ---------------------------------------------------------------- reports

proc report_router_markers {drc file} {
  set markers 0
  if {[file exists $drc]} {
    set handle [open $drc]
    foreach line [split [read $handle] \n] {
      if {[string match "*violation type*" $line]} {
        incr markers
      }
    }
    close $handle
  }
  set report [open $file w]
  puts $report "router markers $markers"
  close $report
  puts "eco: router markers $markers"
}

proc report_changes {file} {
  global block start_places removed new_cells
  set added {}
  dict for {name -} $new_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isFiller]} {
      lappend added [list $name [[$inst getMaster] getName] {*}[centre $inst]]
    }
  }
  set moved 0
  dict for {name place} $start_places {
    if {[dict exists $removed $name] || [dict exists $new_cells $name]} {
      continue
    }
    if {[[$block findInst $name] getLocation] ne [lrange $place 0 1]} {
      incr moved
    }
  }
  set report [open $file w]
  puts $report [format "%-8s %6d" added [llength $added]]
  puts $report [format "%-8s %6d" removed [dict size $removed]]
  puts $report [format "%-8s %6d" moved $moved]
  puts $report ""
  puts $report [format "%-8s %-56s %-24s %9s %9s" change cell master x_um y_um]
  foreach item [lsort -index 0 $added] {
    lassign $item name master x y
    puts $report [format "%-8s %-56s %-24s %9.3f %9.3f" added $name $master [microns $x] [microns $y]]
  }
  foreach name [lsort [dict keys $removed]] {
    lassign [dict get $removed $name] master x y
    puts $report [format "%-8s %-56s %-24s %9.3f %9.3f" removed $name $master [microns $x] [microns $y]]
  }
  close $report
  puts "eco: [llength $added] cells added, [dict size $removed] removed, $moved moved"
}

# The chains are traced again in the final database and must match the
# edits. No chain may hold a synchronizer's first stage or a test clock's
# register, or pass its limit.
proc write_scan_chains {file} {
  global chains scan_chain_limit scan_exclude_names scan_exclude_clocks new_scan_flops
  lassign [trace_scan_chains] traced
  if {$traced ne $chains} {
    error "the chains of the database differ from the edited chains"
  }
  set test_registers [dict create]
  foreach clock $scan_exclude_clocks {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      dict set test_registers [string map {\\ {}} [get_full_name $cell]] 1
    }
  }
  set report [open $file w]
  puts $report [format "%-6s %7s  %-40s %s" chain flops first last]
  dict for {index flops} $traced {
    if {[llength $flops] > $scan_chain_limit} {
      error "chain $index holds [llength $flops] flops, over $scan_chain_limit"
    }
    foreach name $flops {
      set plain [string map {\\ {}} $name]
      if {[dict exists $test_registers $plain]} {
        error "chain $index holds $name of a test clock"
      }
      foreach pattern $scan_exclude_names {
        if {[regexp $pattern $plain]} {
          error "chain $index holds the synchronizer stage $name"
        }
      }
    }
    puts $report [format "%-6d %7d  %-40s %s" $index [llength $flops] [lindex $flops 0] [lindex $flops end]]
  }
  close $report
}

# ============================================================================
# ECO
# ============================================================================

# ---------------------------------------------------------------- release database

# The edits need no timing. The constraints are read once they are done,
# because the port budgets refer to the mean clock arrival at registers
# that the edits replace.
read_corners
read_db $::env(ECO_START)

set db    [ord::get_db]
set block [ord::get_db_block]

set_wire_values
set signal_range [join $route_signal_layers -]
set_routing_layers -signal $signal_range -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment $signal_range $route_adjustment

remove_fillers
record_start
find_clock_network
lassign [trace_scan_chains] chains chain_heads chain_tails scan_enable_most
resolve_boundary
step_done open

# ---------------------------------------------------------------- removal

global_route -start_incremental
remove_old_registers $removed_instances
rejoin_scan_chains
step_done removal

# ---------------------------------------------------------------- insertion

set clock_nets {}
set new_scan_flops {}
set unit_nets {}
foreach instance $eco_units {
  insert_unit $instance
}
check_unit_nets
sweep_dead_cells
global_connect
step_done insertion

# ---------------------------------------------------------------- placement

place_new_cells [dbu $placement_reach]
lock_old_cells
detailed_placement
unlock_old_cells
check_old_places
step_done placement

# ---------------------------------------------------------------- clocks and scan

join_clock_leaves
join_scan_enable
splice_scan_chain [dbu $scan_band_height]
clear_touched_wires
global_route -end_incremental
step_done global_route

# ---------------------------------------------------------------- repair

# Only the new cells and their nets may change. The clock tree and every
# cell of the release stay as they are.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
keep_port_nets 1

estimate_parasitics -global_routing
report_stage_timing eco_edit

global_route -start_incremental
hold_old_design
lock_old_cells
repair_design
repair_timing -setup -setup_margin 0 -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
detailed_placement
unlock_old_cells
release_old_design
check_old_places
global_connect
clear_touched_wires
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing eco_repair
step_done repair

# ---------------------------------------------------------------- detailed route

detailed_route -output_drc $reports/eco_route_drc.rpt \
  -bottom_routing_layer [lindex $route_signal_layers 0] \
  -top_routing_layer [lindex $route_signal_layers 1] -verbose 1
step_done detailed_route

# ---------------------------------------------------------------- hold on extracted wires

# At the fast corner the new paths held 5 to 10 ps less on extracted wires
# than global routes foretold, so hold is repaired once more on extracted
# wires, each corner with its own parasitics, and the nets that this
# touches are routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco_route.spef
foreach corner $corner_names {
  read_spef -corner $corner $build/eco_route.spef
}
report_stage_timing eco_route

global_route -start_incremental
hold_old_design
lock_old_cells
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
release_old_design

# A release path can get faster where the old front end's loads left its
# nets: the scan link from the register reset synchronizer into the engine
# kept 0.8 ps of hold at FF in shift mode. Release paths below a small
# margin get delay buffers on their nets in the south strip, with the
# release cells held.
hold_old_design free
repair_timing -hold -hold_margin $release_hold_margin -skip_cell_moves
detailed_placement
unlock_old_cells
release_old_design
check_old_places
global_connect
clear_touched_wires
global_route -end_incremental

detailed_route -output_drc $reports/eco_route_drc.rpt \
  -bottom_routing_layer [lindex $route_signal_layers 0] \
  -top_routing_layer [lindex $route_signal_layers 1] -verbose 1
report_router_markers $reports/eco_route_drc.rpt $reports/eco_route_markers.txt
step_done hold_repair

# ---------------------------------------------------------------- fill

filler_placement $fill_cells
global_connect
check_placement -verbose
check_old_places
step_done fill

# ---------------------------------------------------------------- parasitics

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corner_names {
  read_spef -corner $corner $build/final.spef
}
step_done extraction

# ---------------------------------------------------------------- reports

report_stage_timing final
report_clock_tree final
report_cells final
report_changes $reports/eco_cells.txt
write_scan_chains $reports/scan_chains.txt

# ---------------------------------------------------------------- views

save_stage final
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v
write_sdc $build/final.sdc
step_done views
report_steps $reports/eco_runtime.txt
