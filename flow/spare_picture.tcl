# ============================================================================
# spare_picture.tcl : layout picture with the spare islands marked
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ---------------------------------------------------------------- islands

# The command reads a name as a pattern, and spare names hold no brackets.
set marked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr marked
  }
}
if {!$marked} {
  error "no spare cell in $::env(PICTURE_DEF)"
}
puts "picture: $marked spare cells marked"

# ---------------------------------------------------------------- picture

# Routing hides the islands, so the picture shows cells and macros only.
gui::set_display_controls "Layers/*" visible false
set block  [ord::get_db_block]
set width  [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]
save_image -resolution [expr {$width / 1400.0}] $::env(PICTURE_PNG)
