source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RSMP_STAGE).odb 2_floorplan.sdc
# the constraints as they stand now, over those that synthesis copied
source $::env(RSMP_FLOW_SDC)
estimate_parasitics -placement
set report $::env(RSMP_REPORTS)/$::env(RSMP_STAGE)_timing.txt
set stream [open $report w]

# worst and total negative slack of each clock at each corner
foreach corner {slow fast} {
  foreach side {max min} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set paths [find_timing_paths -path_group $name -path_delay $side -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
      set worst [find_timing_paths -path_group $name -path_delay $side -corner $corner]
      set slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
      puts $stream [format "%-5s %-4s %-9s worst %9s ps  total %10.1f ps  %6d failing" $corner $side $name \
        $slack $total [llength $paths]]
    }
  }
}

# the worst paths in full
foreach clock [all_clocks] {
  puts $stream "\n[get_name $clock]"
  set paths [find_timing_paths -path_group [get_name $clock] -path_delay max -corner slow -group_path_count 5]
  foreach path $paths {
    puts $stream [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $stream
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} >> $report
puts "timing report: $report"
