# ============================================================================
# clock_eco_picture.tcl : picture of the clock ECO with its moved buffers
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ---------------------------------------------------------------- moved buffers

# Each moved buffer and the nets on its pins are highlighted, one colour
# for each buffer. The command reads a name as a pattern, so brackets are
# escaped.
set block [ord::get_db_block]
set group 0
foreach name $::env(PICTURE_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock_eco_picture: no cell $name"
  }
  gui::highlight_inst [string map {[ \[ ] \]} $name] $group
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      gui::highlight_net [string map {[ \[ ] \]} [$net getName]] $group
    }
  }
  incr group
}

# ---------------------------------------------------------------- picture

# the cells and wires of the layers are hidden, so that the highlighted
# buffers and nets stand out against the outlines
gui::set_display_controls "Layers/*" visible false
save_image -area $::env(PICTURE_AREA) -width 1400 $::env(PICTURE_PNG)
