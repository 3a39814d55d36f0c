# ============================================================================
# picture.tcl : layout picture of a placed or routed level
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Fit the picture to about 1,400 pixels across
set block  [ord::get_db_block]
set width  [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]
save_image -resolution [expr {$width / 1400.0}] $::env(PICTURE_PNG)
