# ============================================================================
# eco_picture.tcl : picture of the ECO's area with its new cells marked
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ---------------------------------------------------------------- new cells

# The new front end, the drain and the cells that the ECO added around
# them are highlighted, each group in its own colour. The command reads a
# name as a pattern, so its brackets are escaped.
foreach inst [[ord::get_db_block] getInsts] {
  set name    [$inst getName]
  set pattern [string map {[ \[ ] \]} $name]
  if {[string match u_reg_front.* $name]} {
    gui::highlight_inst $pattern 0
  } elseif {[string match u_reg_drain.* $name]} {
    gui::highlight_inst $pattern 1
  } elseif {[string match eco_* $name]} {
    gui::highlight_inst $pattern 2
  }
}

# ---------------------------------------------------------------- picture

# the part of the south strip that holds the ECO's cells, in um
gui::set_display_controls "Layers/*" visible false
save_image -area $::env(PICTURE_AREA) -width 1400 $::env(PICTURE_PNG)
