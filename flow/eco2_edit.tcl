# ============================================================================
# eco2_edit.tcl : ECO 2 connections on release 2.1's routed top
# ============================================================================

source flow/session.tcl

read_db $::env(ECO2_START)
set block [ord::get_db_block]

# ---------------------------------------------------------------- change list

# Each row gives a carrier, a kind, an instance, a pin, the net that the pin
# leaves and the net that it joins. A source row names the driver of the
# decode net, a spare row a spare cell's pin, a move row a load of the
# busy register that the decode net takes over, and an open row the output
# of a buffer that is left driving nothing.
set changes {}
set file [open $::env(ECO2_CHANGES)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lappend changes [split $line "\t"]
}
close $file
if {![llength $changes]} {
  error "the change list $::env(ECO2_CHANGES) is empty"
}

proc pin_of {block instance pin} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $instance/$pin"
  }
  return $iterm
}

proc net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "-"
  }
  return [$net getName]
}

# ---------------------------------------------------------------- connections

# A net that gains a pin is routed again. A net that only loses pins keeps
# its wires but for the first via on each lost pin, which the splice step
# removes, so that its upper layers stay as signed off.
set gained {}
set lost {}
set removed {}
set pins [open $build/reports/eco2_lost_pins.txt w]
foreach change $changes {
  lassign $change carrier kind instance pin old new
  set iterm [pin_of $block $instance $pin]
  if {[net_name $iterm] ne [expr {$kind eq "source" ? $new : $old}]} {
    error "$instance/$pin is on [net_name $iterm], the change list expects [expr {$kind eq "source" ? $new : $old}]"
  }
  if {$kind eq "source"} {
    continue
  }
  set box [$iterm getBBox]
  if {$old ne "-"} {
    puts $pins "$old\t$instance/$pin\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
  if {$kind eq "open"} {
    set net [$iterm getNet]
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      lappend removed $old
      odb::dbNet_destroy $net
    } else {
      lappend lost $old
    }
    puts "carrier $carrier: $instance/$pin left open, $old [expr {$old in $removed ? {removed} : {kept}}]"
    continue
  }
  set target [$block findNet $new]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $new]
    $target setSigType SIGNAL
    puts "net $new created"
  }
  if {$old ne "-"} {
    $iterm disconnect
    lappend lost $old
  }
  $iterm connect $target
  lappend gained $new
  puts "carrier $carrier: $instance/$pin from $old to $new"
}
close $pins

# ---------------------------------------------------------------- wires

set gained [lsort -unique $gained]
set lost [lsort -unique [lmap name $lost {expr {$name in $removed || $name in $gained ? [continue] : $name}}]]
foreach {file names} [list eco2_nets.txt $gained eco2_lost_nets.txt $lost eco2_removed_nets.txt $removed] {
  set list [open $build/reports/$file w]
  foreach name $names {
    puts $list $name
  }
  close $list
}
foreach name $gained {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
puts "nets to route: [llength $gained], nets to trim: [llength $lost], nets removed: [llength $removed]"

write_def $build/eco2_edit.def
write_db $build/eco2_edit.odb
