# ============================================================================
# session.tcl : kit, design and settings of a layout stage
# ============================================================================

set design  $::env(DESIGN)
set build   $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

source $::env(LEVEL_CONFIG)

# ---------------------------------------------------------------- kit

proc read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_LIB_FILES)] {
    read_liberty $lib
  }
}

# The platform's clock wire value is that of the lowest layers. The tree is
# routed on M5 and above, so clock nets are estimated with M5 instead.
proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The mode constraints hold the SRAM wrappers' select buffers by case
# analysis, so repair must neither remove nor resize them.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_wire_values
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_touch [get_cells -hierarchical *u_bist_sel]
}

# ---------------------------------------------------------------- port nets

# Once the ports are buffered, setup repair can still take out the buffer
# of a port and leave registers on the port itself (the top's trst_n, seen
# at sign-off). Where the level asks for it, the nets of all signal ports
# but the clocks are held, and from the clock tree on the cells on them too.
# The supply nets stay free, or later cells could not be joined to them.
proc keep_port_nets {{cells 0}} {
  if {![info exists ::keep_port_buffers]} {
    return
  }
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set nets 0
  set held {}
  foreach port [get_ports *] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {[lsearch -exact $clocks [get_full_name $port]] >= 0
        || ($bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND})} {
      continue
    }
    set net [get_nets -of_objects $port]
    set_dont_touch $net
    incr nets
    if {$cells} {
      foreach pin [get_pins -quiet -of_objects $net] {
        lappend held [get_cells -of_objects $pin]
      }
    }
  }
  if {[llength $held]} {
    set_dont_touch $held
  }
  puts "port nets: $nets held with [llength $held] cells, [llength $clocks] clock ports left free"
}

# ---------------------------------------------------------------- stages

proc open_stage {previous} {
  global build
  read_kit
  read_db $build/$previous.odb
  read_constraints
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

# ---------------------------------------------------------------- queries

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $name is in no library"
}
