# the tree's non-default rules are dropped, since the router otherwise spends its congestion rounds taking them
# off one net at a time
set stripped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr stripped
  }
}
puts "pre_grt: non-default rule taken off $stripped nets"

# No repair runs after the first round (repair at global route is skipped), so the flow's incremental rounds have
# nothing to reroute. They are left out, because the closing round stops on the overflow that the first round was
# allowed to keep.
if {[info commands rsmp_global_route] eq ""} {
  rename global_route rsmp_global_route
  proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      puts "pre_grt: incremental round left out: global_route $args"
      return
    }
    uplevel 1 [list rsmp_global_route {*}$args]
  }
}
