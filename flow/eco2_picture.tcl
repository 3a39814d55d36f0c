# ============================================================================
# eco2_picture.tcl : picture of ECO 2's nets and cells
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# ---------------------------------------------------------------- changed nets

# Nets that gained pins in the first colour, nets that lost them in the
# second, the cells whose pins moved in the third and the islands beside
# the delay tables in the fourth. The command reads a name as a pattern, so
# its brackets are escaped.
set gained [split [string trim [exec cat $::env(PICTURE_GAINED)]] "\n"]
set lost   [split [string trim [exec cat $::env(PICTURE_LOST)]] "\n"]
foreach name $gained {
  gui::highlight_net [string map {[ \[ ] \]} $name] 0
}
foreach name $lost {
  gui::highlight_net [string map {[ \[ ] \]} $name] 1
}
foreach line [split [string trim [exec cat $::env(PICTURE_CHANGES)]] "\n"] {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] carrier kind instance
  if {$kind in {move open spare}} {
    gui::highlight_inst [string map {[ \[ ] \]} $instance] 2
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(south11|corner1)_} [$inst getName]]} {
    gui::highlight_inst [$inst getName] 3
  }
}

# ---------------------------------------------------------------- picture

gui::set_display_controls "Layers/*" visible false
save_image -area $::env(PICTURE_AREA) -width 1600 $::env(PICTURE_PNG)
