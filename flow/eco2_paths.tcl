# ============================================================================
# eco2_paths.tcl : worst paths through the nets of ECO 2
# ============================================================================

proc read_names {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $names ""]
}

# one line a net, check and corner: slack in ps and the endpoint
proc report_changed_paths {names file} {
  set report [open $file w]
  puts $report [format "%-12s %-4s %-3s %9s  %s" net path corner slack_ps endpoint]
  foreach name $names {
    set net [get_nets -quiet $name]
    foreach check {max min} {
      foreach corner $::corner_names {
        set path [expr {$net eq "" ? "" : [lindex [find_timing_paths -through $net -path_delay $check -corner $corner] 0]}]
        if {$path eq ""} {
          puts $report [format "%-12s %-4s %-3s %9s" $name $check $corner "-"]
          continue
        }
        puts $report [format "%-12s %-4s %-3s %9.1f  %s" $name $check $corner \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $report
}
