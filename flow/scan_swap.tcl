# ============================================================================
# scan_swap.tcl : plain flip-flops to scan flip-flops
# ============================================================================

source flow/session.tcl

open_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------- exclusions

# Registers of a test clock and the first stages of synchronizers stay plain.
# The asynchronous-reset flops of the test access port have no scan twin and
# are never matched below. Names are compared without their escapes, which
# the timer drops and the database keeps (meta\[0\]).
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

set excluded [dict create]
foreach clock $scan_exclude_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set excluded [plain_name [get_full_name $cell]] "clock $clock"
  }
}
if {[llength $scan_exclude_clocks] && ![dict size $excluded]} {
  error "no register of the test clocks $scan_exclude_clocks was found"
}

proc excluded_by_name {name patterns} {
  foreach pattern $patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- swap

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $excluded [plain_name $name]]} {
    lappend kept "$name ([dict get $excluded [plain_name $name]])"
    continue
  }
  if {[info exists spare_cells] && [string match spare_* $name]} {
    lappend kept "$name (spare)"
    continue
  }
  if {[excluded_by_name [plain_name $name] $scan_exclude_names]} {
    lappend kept "$name (synchronizer)"
    continue
  }

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set origin [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$origin
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

global_connect

# ---------------------------------------------------------------- results

set report [open $reports/scan_swap.txt w]
puts $report "scan flops  $swapped"
puts $report "plain flops [llength $kept]"
foreach line $kept {
  puts $report "  $line"
}
close $report

save_stage scan_swap
