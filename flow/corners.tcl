# ============================================================================
# corners.tcl : slow and fast corner in one session
# ============================================================================

# The tree and routing stages repair hold at both corners. The SRAM macros
# have a typical view only, which stands in at each corner.
set corner_names {ss ff}

proc read_corners {} {
  define_corners {*}$::corner_names
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  foreach {corner libraries} [list \
      ss [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_LIB_FILES)] \
      ff [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_FAST_LIB_FILES)]] {
    foreach lib $libraries {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_corners {previous} {
  global build
  read_corners
  read_db $build/$previous.odb
  read_constraints
}
