# ============================================================================
# extract.tcl : parasitics of a routed level for the project's own checks
# ============================================================================

# OpenROAD's extraction of a level's routed DEF, with the kit's rules. The
# technology LEF gives the cut layers no resistance, so each takes the
# platform's via resistance from its RC settings (kilohm there, ohm here).
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set cuts 0
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilohm]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "extract: no cut layer $name"
    }
    $layer setResistance [expr {$kilohm * 1000.0}]
    puts [format "extract: %s %.1f ohm a cut" $name [expr {$kilohm * 1000.0}]]
    incr cuts
  } elseif {[string match "*-via*" $line]} {
    error "extract: unread line of the RC settings: $line"
  }
}
close $handle
if {$cuts == 0} {
  error "extract: the RC settings give no via resistance"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
