# usage: ECO_STEP=swap|force|check ... openroad -exit -no_splash flow/eco_leak.tcl (see the Makefile's eco-leak target)
# Logic cells and flops of release 1.1's routed database become twins of a higher threshold voltage, which share
# footprint and pins, so no cell moves and no wire changes. The force step makes the check's bad input.

proc stop {message} {
  puts "eco_leak: FAIL $message"
  exit 1
}

proc need {args} {
  foreach name $args {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not given" }
  }
}

set root [file dirname [file dirname [file normalize [info script]]]]
need ECO_STEP ECO_INPUT FLOW_HOME
set step $::env(ECO_STEP)
if {$step ni {swap force check}} { stop "unknown step $step" }
if {![file readable $::env(ECO_INPUT)]} { stop "no file $::env(ECO_INPUT)" }

# Setup slack at SS, in ps, that every path through a swapped cell keeps in both modes. A parent's flat timing reads
# 4 to 6 ps worse than the block alone; 20 ps keeps the recovered paths out of the band that a flat run or a later
# ECO would have to mend.
set guard 20.0
# hold at every corner and mode, for the same reason (the sign-off goal)
set hold_floor 5.0
# the specification's slew limit, and the slew that a trial swap may leave at the loads of the cell's output
set slew_limit 320.0
set trial_slew 300.0

# a master's threshold-voltage twin: {base vt}, or {} for a cell with no twins
proc twin_of {master} {
  if {[regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} { return [list $base $vt] }
  return {}
}

# The clock gates' falling output arc holds only while the enable or the test enable is high; with scan_en at 1 the
# timer drops the arc all the same, so the arc is read without its condition from a copy of the library, as the
# hold ECO and sign-off read it.
proc read_gates {path work} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set count [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} { stop "no conditional clock gate arc in $path" }
  set copy [file join $work [file tail $path].[pid]]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
  file delete $copy
}

# the database with one corner's libraries, sign-off's parasitics and one mode's constraints, timed as sign-off
# times it: propagated clocks, on-chip variation, recovery, removal and clock-gating checks
proc read_view {corner mode spef work} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {R L SL} {
    foreach lib [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                   OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                   SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
      if {![file readable $lib_dir/asap7sc7p5t_$lib]} { stop "no library asap7sc7p5t_$lib" }
      if {[string match SEQ_* $lib]} {
        read_gates $lib_dir/asap7sc7p5t_$lib $work
      } else {
        read_liberty $lib_dir/asap7sc7p5t_$lib
      }
    }
  }
  read_liberty $lib_dir/fakeram_32x46.lib
  read_liberty $lib_dir/fakeram7_64x28.lib
  read_db $::env(ECO_INPUT)
  if {![file readable $spef]} { stop "no file $spef" }
  set stream [open $spef]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $stream
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_MODE $mode SIGNOFF_ROLE \
                          [dict get {SS slow TT typical FF fast} $corner]] {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  set here [pwd]
  cd $::root
  source $::root/constraints/$mode.sdc
  cd $here
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# seconds to ps
proc ps {seconds} { expr {$seconds * 1e12} }

# worst setup slack through any pin of an instance, in ps (the timer's pin slack is the worst path through the pin)
proc inst_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e20 && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# output pins of an instance
proc outputs {inst} {
  return [get_pins -quiet -of_objects $inst -filter "direction == output"]
}

# the pins that drive an instance's inputs
proc drivers {inst} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend found $driver
    }
  }
  return $found
}

# worst slew in ps at the loads of an instance's outputs
proc load_slew {inst} {
  set worst 0.0
  foreach pin [outputs $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [concat [list $pin] [get_pins -quiet -of_objects $net -filter "direction == input"]] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# largest delay of any arc of an instance, in ps
proc inst_delay {inst} {
  set delay 0.0
  foreach edge [concat {*}[get_timing_edges -of_objects $inst]] {
    foreach arc [$edge timing_arcs] {
      foreach value [$edge arc_delays $arc] { if {$value > $delay} { set delay $value } }
    }
  }
  return [ps $delay]
}

proc inst_leakage {inst} {
  return [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
}

proc worst_setup {} { ps [sta::worst_slack_cmd max] }
proc worst_hold {} { ps [sta::worst_slack_cmd min] }

# Cells of a clock network, which keep their masters: every clock gate, every cell that drives a clock, and the root
# cluster with the divider. The root cluster is the clock block (scan mux, root gates, their enable flops, the reset
# synchronizers) with the divider's flops, which synthesis names after the block's outputs div_count and
# div_terminal, and the logic that feeds any of their inputs up to the next register or port.
proc clock_network {} {
  set found [dict create]
  set cluster {}
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[string match u_clocks.* $name] || [regexp {^(div_count|div_terminal)\[?} $name]} {
      dict set found $name 1
      lappend cluster $inst
      continue
    }
    if {[string match ICG* $master]} {
      dict set found $name 1
      continue
    }
    foreach pin [outputs $inst] {
      if {[sta::is_clock $pin]} { dict set found $name 1 }
    }
  }
  if {![llength $cluster]} { stop "no cell of the clock block u_clocks" }

  set pending {}
  foreach inst $cluster { lappend pending $inst }
  set fanin 0
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $pin]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set source [get_cells -of_objects $driver]
        set name [get_full_name $source]
        if {[dict exists $found $name]} continue
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [get_property $source ref_name]]} continue
        dict set found $name 1
        incr fanin
        lappend pending $source
      }
    }
  }
  puts "eco_leak: clock network: [dict size $found] cells, [llength $cluster] of the root cluster and the divider,\
    $fanin in their fan-in"
  return $found
}

proc lib_cell {base vt} {
  set cell [get_lib_cells -quiet */${base}_ASAP7_75t_$vt]
  if {$cell eq ""} { stop "no library cell ${base}_ASAP7_75t_$vt" }
  return $cell
}

proc swap_to {inst base vt} {
  replace_cell $inst [lib_cell $base $vt]
}

# the slack that a trial swap may not take from a driver: to the guard where it had that much, else none
proc driver_ok {before after} {
  if {$before >= $::guard} { return [expr {$after >= $::guard}] }
  return [expr {$after >= $before - 0.01}]
}

if {$step eq "swap"} {
  need ECO_SPEF ECO_OUTPUT ECO_REPORT ECO_WORK
  set started [clock seconds]
  read_view SS func $::env(ECO_SPEF) $::env(ECO_WORK)
  set start_setup [worst_setup]
  set start_hold [worst_hold]
  puts [format "eco_leak: start at SS func: worst setup %.3f ps, worst hold %.3f ps" $start_setup $start_hold]

  # Flops with an endpoint under 20 ps of hold at any corner and mode keep their masters: a twin of another
  # threshold voltage has another hold time, and hold is read at SS only in this session.
  need ECO_HOLD_LISTS
  set held [dict create]
  foreach list $::env(ECO_HOLD_LISTS) {
    if {![file readable $list]} { stop "no hold list $list" }
    set stream [open $list]
    while {[gets $stream line] >= 0} {
      set fields [split $line \t]
      if {[llength $fields] < 4} { stop "unread line in $list: $line" }
      set endpoint [lindex $fields 2]
      if {[regexp {^(.*)/[A-Za-z0-9]+$} $endpoint -> inst]} { dict set held $inst 1 }
    }
    close $stream
  }

  set clocks [clock_network]
  # candidates: name -> {base original-vt}
  set candidates [dict create]
  set skipped [dict create clock 0 latch 0 hold 0 physical 0 notwin 0 rvt 0]
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set parts [twin_of $master]
    if {![llength $parts]} { dict incr skipped notwin; continue }
    lassign $parts base vt
    set name [get_full_name $inst]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $base]} { dict incr skipped physical; continue }
    if {[dict exists $clocks $name]} { dict incr skipped clock; continue }
    if {[regexp {^(DHL|DLL)} $base]} { dict incr skipped latch; continue }
    if {$vt eq "R"} { dict incr skipped rvt; continue }
    if {[regexp {^(DFF|SDF)} $base] && [dict exists $held $name]} { dict incr skipped hold; continue }
    dict set candidates $name [list $base $vt]
  }
  puts "eco_leak: [dict size $candidates] candidates; kept: [dict size $clocks] clock-network cells, $skipped"

  # Probes: every candidate at LVT (the SLVT ones) and then at RVT, all at once, for the leakage and the delay of
  # each twin in place and for the slack that remains with every candidate at RVT.
  set leak [dict create]
  set delay [dict create]
  set objects [dict create]
  dict for {name entry} $candidates {
    lassign $entry base vt
    set inst [get_cells $name]
    dict set objects $name $inst
    dict set leak $name $vt [inst_leakage $inst]
    dict set delay $name $vt [inst_delay $inst]
  }
  dict for {name entry} $candidates {
    lassign $entry base vt
    if {$vt eq "SL"} { swap_to [dict get $objects $name] $base L }
  }
  dict for {name entry} $candidates {
    lassign $entry base vt
    if {$vt eq "SL"} {
      set inst [dict get $objects $name]
      dict set leak $name L [inst_leakage $inst]
      dict set delay $name L [inst_delay $inst]
    }
  }
  dict for {name entry} $candidates {
    lassign $entry base vt
    swap_to [dict get $objects $name] $base R
  }
  set bulk {}
  dict for {name entry} $candidates {
    set inst [dict get $objects $name]
    dict set leak $name R [inst_leakage $inst]
    dict set delay $name R [inst_delay $inst]
    if {[inst_slack $inst] >= $guard && [load_slew $inst] <= $trial_slew} { lappend bulk $name }
  }
  puts [format "eco_leak: probe with every candidate at RVT: worst setup %.1f ps, %d candidates keep the guard (%d s)" \
    [worst_setup] [llength $bulk] [expr {[clock seconds] - $started}]]

  # current threshold voltage of each candidate
  set now [dict create]
  dict for {name entry} $candidates { dict set now $name [lindex $entry 1] }
  set in_bulk [dict create]
  foreach name $bulk { dict set in_bulk $name 1 }
  dict for {name entry} $candidates {
    lassign $entry base vt
    if {[dict exists $in_bulk $name]} {
      dict set now $name R
    } else {
      swap_to [dict get $objects $name] $base $vt
    }
  }

  # Cells that were swapped and now sit on a path under the guard go back, those that save least per ps first, one
  # at a time with the timing updated, until every swapped cell keeps the guard.
  proc settle {label} {
    upvar candidates candidates now now objects objects leak leak delay delay
    set rounds 0
    while 1 {
      set short {}
      dict for {name entry} $candidates {
        lassign $entry base vt
        if {[dict get $now $name] eq $vt} continue
        set inst [dict get $objects $name]
        if {[inst_slack $inst] < $::guard || [load_slew $inst] > $::trial_slew} { lappend short $name }
      }
      if {![llength $short]} break
      if {[incr rounds] > 20} { stop "$label: swapped cells still under the guard after 20 rounds" }
      set reverted 0
      foreach name $short {
        set inst [dict get $objects $name]
        if {[inst_slack $inst] >= $::guard && [load_slew $inst] <= $::trial_slew} continue
        lassign [dict get $candidates $name] base vt
        swap_to $inst $base $vt
        dict set now $name $vt
        incr reverted
      }
      puts "eco_leak: $label: $reverted of [llength $short] cells under the guard swapped back"
    }
  }
  settle bulk
  set swapped_bulk 0
  dict for {name entry} $candidates { if {[dict get $now $name] ne [lindex $entry 1]} { incr swapped_bulk } }
  puts [format "eco_leak: bulk: %d cells at RVT, worst setup %.3f ps (%d s)" $swapped_bulk [worst_setup] \
    [expr {[clock seconds] - $started}]]

  # The other candidates, one step at a time (SLVT to LVT, LVT to RVT), in order of leakage saved per ps of delay
  # added, each swap timed again and kept only if every path through the cell keeps the guard, no driver of its
  # inputs loses slack below the guard (or any slack where it had less), and the slew at its loads stays in bounds.
  set moves {}
  dict for {name entry} $candidates {
    lassign $entry base vt
    if {[dict get $now $name] eq "R"} continue
    set steps [expr {$vt eq "SL" ? {{SL L} {L R}} : {{L R}}}]
    foreach pair $steps {
      lassign $pair from to
      set saved [expr {[dict get $leak $name $from] - [dict get $leak $name $to]}]
      set cost [expr {max([dict get $delay $name $to] - [dict get $delay $name $from], 0.1)}]
      if {$saved <= 0} continue
      lappend moves [list $name $from $to [expr {$saved / $cost}] $cost]
    }
  }
  set moves [lsort -real -decreasing -index 3 $moves]
  puts "eco_leak: [llength $moves] single-step moves to try"
  set tried 0
  set kept 0
  set short 0
  set stopped [dict create own 0 driver 0 slew 0]
  foreach move $moves {
    lassign $move name from to ratio cost
    if {[dict get $now $name] ne $from} continue
    set inst [dict get $objects $name]
    set base [lindex [dict get $candidates $name] 0]
    # a cell whose slack is short of the guard by half the delay that the twin added in the probe is not tried
    if {[inst_slack $inst] < $guard + 0.5 * $cost} { incr short; continue }
    set before [dict create]
    foreach driver [drivers $inst] { dict set before $driver [get_property $driver slack_max] }
    swap_to $inst $base $to
    incr tried
    set reason ""
    if {[inst_slack $inst] < $guard} {
      set reason own
    } elseif {[load_slew $inst] > $trial_slew} {
      set reason slew
    } else {
      dict for {driver slack} $before {
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
        if {![driver_ok $slack [get_property $driver slack_max]]} { set reason driver; break }
      }
    }
    if {$reason eq ""} {
      dict set now $name $to
      incr kept
    } else {
      swap_to $inst $base $from
      dict incr stopped $reason
    }
    if {$tried % 2000 == 0} {
      puts [format "eco_leak: %d tried, %d kept (%d s)" $tried $kept [expr {[clock seconds] - $started}]]
    }
  }
  puts "eco_leak: moves: $tried tried, $kept kept, $short not tried (slack short of the guard), stopped by $stopped"
  settle moves

  set end_setup [worst_setup]
  if {$end_setup < $start_setup - 0.5} {
    stop [format "worst setup at SS fell from %.3f to %.3f ps" $start_setup $end_setup]
  }
  set stream [open $::env(ECO_REPORT) w]
  puts $stream [format "start: worst setup %.3f ps, worst hold %.3f ps at SS func" $start_setup $start_hold]
  puts $stream [format "end: worst setup %.3f ps, worst hold %.3f ps at SS func" $end_setup [worst_hold]]
  set count 0
  set saved 0.0
  dict for {name entry} $candidates {
    lassign $entry base vt
    set to [dict get $now $name]
    if {$to eq $vt} continue
    incr count
    set inst [dict get $objects $name]
    set saved [expr {$saved + [dict get $leak $name $vt] - [inst_leakage $inst]}]
    puts $stream [format "swapped %s %s_ASAP7_75t_%s %s_ASAP7_75t_%s %.2f" $name $base $vt $base $to [inst_slack $inst]]
  }
  close $stream
  write_db $::env(ECO_OUTPUT)
  puts [format "eco_leak: %d cells swapped, %.4f mW of leakage saved at SS (default states), worst setup %.3f to %.3f ps (%d s)" \
    $count [expr {$saved * 1e3}] $start_setup $end_setup [expr {[clock seconds] - $started}]]
  exit 0
}

# the swaps of a list (instance, master), unguarded: the check's bad input
if {$step eq "force"} {
  need ECO_LIST ECO_OUTPUT
  read_db $::env(ECO_INPUT)
  set block [ord::get_db_block]
  set stream [open $::env(ECO_LIST)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 2} { stop "unread line in $::env(ECO_LIST): $line" }
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { stop "no instance $name" }
    set twin [[ord::get_db] findMaster $master]
    if {$twin eq "NULL"} { stop "no master $master" }
    $inst swapMaster $twin
    puts "eco_leak: forced $name to $master"
  }
  close $stream
  write_db $::env(ECO_OUTPUT)
  exit 0
}

# One corner and mode of the result, against the start netlist. Fails on any master change that is not a swap
# between twins, on a swapped cell of a clock network, on a swapped cell with a path under the guard at SS, on hold
# under its floor, on worst setup at SS under ECO_SETUP_MIN, and on any slew, capacitance or fanout violation.
if {$step eq "check"} {
  need ECO_START_NETLIST ECO_SPEF ECO_CORNER ECO_MODE ECO_WORK ECO_SETUP_MIN
  set corner $::env(ECO_CORNER)
  set mode $::env(ECO_MODE)
  if {![file readable $::env(ECO_START_NETLIST)]} { stop "no file $::env(ECO_START_NETLIST)" }
  set start [dict create]
  set stream [open $::env(ECO_START_NETLIST)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s+\(} $line -> cell name] && $cell ne "module"} {
      dict set start $name $cell
    }
  }
  close $stream
  if {![dict size $start]} { stop "no cell instance read from $::env(ECO_START_NETLIST)" }

  read_view $corner $mode $::env(ECO_SPEF) $::env(ECO_WORK)
  set failures {}
  set swapped {}
  set seen 0
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![dict exists $start $name]} {
      if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} { lappend failures "$name ($master) is not in the start netlist" }
      continue
    }
    incr seen
    set old [dict get $start $name]
    if {$old eq $master} continue
    set a [twin_of $old]
    set b [twin_of $master]
    if {![llength $a] || ![llength $b] || [lindex $a 0] ne [lindex $b 0]} {
      lappend failures "$name changed from $old to $master, which are no twins"
      continue
    }
    lappend swapped [list $name $inst $old $master]
  }
  if {$seen != [dict size $start]} {
    lappend failures "[expr {[dict size $start] - $seen}] cells of the start netlist are missing"
  }
  set clocks [clock_network]
  set on_clock 0
  set under 0
  foreach entry $swapped {
    lassign $entry name inst old master
    if {[dict exists $clocks $name]} {
      lappend failures "$name ($old to $master) is on a clock network"
      incr on_clock
    }
    if {$corner eq "SS"} {
      set slack [inst_slack $inst]
      if {$slack < $guard} {
        lappend failures [format "%s (%s to %s) is on a path with %.2f ps of setup slack, under the guard of %.0f ps" \
          $name $old $master $slack $guard]
        incr under
      }
    }
  }
  # threshold-voltage mix by instances and by leakage in the timer's default states, and endpoints near the guard
  if {$corner eq "SS" && $mode eq "func"} {
    set mix_count [dict create]
    set mix_leakage [dict create]
    foreach inst [get_cells *] {
      set parts [twin_of [get_property $inst ref_name]]
      if {![llength $parts]} continue
      lassign $parts base vt
      if {[regexp {^(FILLER|DECAP|TAPCELL)} $base]} continue
      set name [get_full_name $inst]
      set kind [expr {[dict exists $clocks $name] ? "clock" : [regexp {^(DFF|SDF|DHL|DLL)} $base] ? "flop" : "logic"}]
      dict incr mix_count "$kind $vt"
      dict set mix_leakage "$kind $vt" [expr {([dict exists $mix_leakage "$kind $vt"] ? [dict get $mix_leakage "$kind $vt"] : 0.0) + [inst_leakage $inst]}]
    }
    foreach kind {logic flop clock} {
      foreach vt {SL L R} {
        set key "$kind $vt"
        puts [format "eco_leak: mix %-5s %-2s %7d instances %8.4f mW" $kind $vt \
          [expr {[dict exists $mix_count $key] ? [dict get $mix_count $key] : 0}] \
          [expr {[dict exists $mix_leakage $key] ? 1e3 * [dict get $mix_leakage $key] : 0.0}]]
      }
    }
    set near20 0
    set near50 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 50] {
      set slack [get_property $path slack]
      incr near50
      if {$slack < 20} { incr near20 }
    }
    puts "eco_leak: endpoints at SS func with setup slack under 20 ps: $near20, under 50 ps: $near50"
  }

  set setup [worst_setup]
  set hold [worst_hold]
  if {$corner eq "SS" && $mode eq "func" && $setup < $::env(ECO_SETUP_MIN)} {
    lappend failures [format "worst setup %.3f ps is under %.3f ps" $setup $::env(ECO_SETUP_MIN)]
  }
  if {$hold < $hold_floor} { lappend failures [format "worst hold %.3f ps is under %.1f ps" $hold $hold_floor] }
  set_max_transition $slew_limit [current_design]
  set electrical 0
  # The kit's Liberty sets no fanout limit and a swap changes no connection, so fanout is not checked here.
  foreach kind {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$kind -no_line_splits
    report_check_types -$kind -violators -max_count 100000 -no_line_splits
    set text [sta::redirect_string_end]
    set title [string map {_ " "} $kind]
    if {![string match "*$title*" $text]} { stop "no $title report" }
    set count [regexp -all -line {\(VIOLATED\)} $text]
    if {$count} { lappend failures "$count $kind violations" }
    incr electrical $count
  }
  set slew 0.0
  foreach pin [get_pins -hierarchical *] {
    set value [get_property $pin slew_max]
    if {$value ne "" && $value > $slew} { set slew $value }
  }
  foreach failure $failures { puts "eco_leak: FAIL $failure" }
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  puts [format "eco_leak: %s check %s %s: %d swapped cells, %d on a clock network, %d under the guard; worst setup %.3f ps, worst hold %.3f ps, worst slew %.1f ps, %d electrical violations" \
    $verdict $corner $mode [llength $swapped] $on_clock $under $setup $hold $slew $electrical]
  exit [expr {[llength $failures] ? 1 : 0}]
}
