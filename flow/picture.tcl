# ============================================================================
# picture.tcl : layout picture of a placed or routed level
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Picture width in pixels, 1,400 unless given
set block  [ord::get_db_block]
set width  [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1400}]
save_image -resolution [expr {$width / double($pixels)}] $::env(PICTURE_PNG)
