# worst setup and hold slack at each timed port, in ns
proc write_port_paths {path} {
  set report [open $path w]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    foreach side {max min} check {setup hold} {
      if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
      }
      if {[llength $ends]} {
        puts $report [format "path %s %s %.4f" [get_full_name $port] $check [sta::time_sta_ui [[lindex $ends 0] slack]]]
      }
    }
  }
  close $report
}
