# usage: ECO_STEP=scan|insert|route ... openroad -exit -no_splash flow/eco_hold.tcl (see the Makefile's eco target)
# Hold repair on the routed database against the sign-off view: one corner per session, the sign-off derates of the
# mode's constraints, and the extracted parasitics.

proc stop {message} {
  puts "eco_hold: FAIL $message"
  exit 1
}

proc need {args} {
  foreach name $args {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not given" }
  }
}

set root [file dirname [file dirname [file normalize [info script]]]]
need ECO_STEP ECO_INPUT ECO_WORK FLOW_HOME
set step $::env(ECO_STEP)
if {![file readable $::env(ECO_INPUT)]} { stop "no file $::env(ECO_INPUT)" }

# The clock gates' falling output arc holds only while the enable or the test enable is high. With scan_en at 1 in
# shift mode the timer dropped the arc all the same, which left the SRAM clocks untimed there, so the arc is read
# without its condition from a copy of the library.
proc read_gates {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set count [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} { stop "no conditional clock gate arc in $path" }
  set copy [file join $::env(ECO_WORK) [file tail $path].[pid]]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
  file delete $copy
}

# one corner's libraries, every threshold voltage and both SRAMs
proc read_corner {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {R L SL} {
    foreach lib [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                   OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                   SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
      if {![file readable $lib_dir/asap7sc7p5t_$lib]} { stop "no library asap7sc7p5t_$lib" }
      if {[string match SEQ_* $lib]} {
        read_gates $lib_dir/asap7sc7p5t_$lib
      } else {
        read_liberty $lib_dir/asap7sc7p5t_$lib
      }
    }
  }
  read_liberty $lib_dir/fakeram_32x46.lib
  read_liberty $lib_dir/fakeram7_64x28.lib
}

proc read_parasitics {spef} {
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
}

proc read_mode {mode} {
  global root
  set ::clock_tree_built 1
  source $root/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}

# every hold endpoint under the scan limit, with its setup slack in the same session
if {$step eq "scan"} {
  need ECO_CORNER ECO_MODE ECO_SPEF ECO_LIST
  set limit [expr {[info exists ::env(ECO_SCAN_PS)] ? $::env(ECO_SCAN_PS) : 20.0}]
  read_corner $::env(ECO_CORNER)
  read_db $::env(ECO_INPUT)
  if {$::env(ECO_SPEF) eq "estimate"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    read_mode $::env(ECO_MODE)
    estimate_parasitics -placement
  } else {
    read_parasitics $::env(ECO_SPEF)
    read_mode $::env(ECO_MODE)
  }

  # path ends are read before any other query, which may search again and free them
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
  set found [lsort -real -index 1 $found]

  set stream [open $::env(ECO_LIST) w]
  foreach entry $found {
    lassign $entry name slack start
    set pins [get_pins -quiet $name]
    set setup [expr {[llength $pins] ? [get_property $pins slack_max] : [get_property [get_ports $name] slack_max]}]
    puts $stream [join [list $::env(ECO_CORNER) $::env(ECO_MODE) $name [format %.2f $slack] \
      [expr {$setup eq "" || abs($setup) > 1e29 ? "none" : [format %.2f $setup]}] $start] \t]
  }
  close $stream
  set worst [expr {[llength $found] ? [format %.2f [lindex $found 0 1]] : "none"}]
  puts "eco_hold: scan $::env(ECO_CORNER) $::env(ECO_MODE): [llength $found] hold endpoints under $limit ps, worst $worst ps"
  exit 0
}

# Buffers go in front of every endpoint pin under the target at any corner and mode, as many as the corner that
# needs most asks for, and are taken out again where setup at SS would drop under its margin. Only the touched nets
# are routed again: the fill is taken out, the new cells are legalized with every other cell fixed, the router
# finishes the open nets, and the fill is put back.
if {$step eq "repair"} {
  need ECO_SPEF ECO_LISTS ECO_OUTPUT ECO_REPORT ECO_FILL
  set target [expr {[info exists ::env(ECO_TARGET_PS)] ? $::env(ECO_TARGET_PS) : 8.0}]
  set setup_margin [expr {[info exists ::env(ECO_SETUP_PS)] ? $::env(ECO_SETUP_PS) : 5.0}]
  # least delay of one BUFx2 on a short net, early derated, per corner (run route-12's paths)
  set buffer_delay [dict create FF 11.0 TT 14.0 SS 22.0]

  set needs [dict create]
  set worst [dict create]
  foreach list $::env(ECO_LISTS) {
    if {![file readable $list]} { stop "no scan list $list" }
    set stream [open $list]
    while {[gets $stream line] >= 0} {
      lassign [split $line \t] corner mode pin slack setup start
      if {![string is double -strict $slack] || ![dict exists $buffer_delay $corner]} { stop "unread line in $list: $line" }
      if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
        dict set worst $pin [list $slack $corner $mode $start]
      }
      if {$slack >= $target} continue
      set count [expr {int(ceil(($target - $slack) / [dict get $buffer_delay $corner]))}]
      if {![dict exists $needs $pin] || $count > [dict get $needs $pin]} { dict set needs $pin $count }
    }
    close $stream
  }

  read_corner SS
  read_db $::env(ECO_INPUT)
  read_parasitics $::env(ECO_SPEF)
  read_mode func
  source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

  # fill out, everything else fixed
  set fill 0
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr fill
    }
  }
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
  global_route -start_incremental

  # max slew at SS: the loads over the specification's limit get a buffer of their own at their centre, since on a
  # wide net the wire to the far loads, not the driver, sets their slew
  set slew_limit 320.0
  set slew_master [$db findMaster BUFx6f_ASAP7_75t_L]
  set over [dict create]
  foreach sta_pin [get_pins -hierarchical * -filter "direction==input"] {
    set slew [get_property $sta_pin slew_max]
    if {$slew ne "" && $slew > $slew_limit} {
      set pin [sta::sta_to_db_pin $sta_pin]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { stop "[get_full_name $sta_pin] over the slew limit has no net" }
      dict lappend over [[$pin getNet] getName] [list $pin $slew]
    }
  }
  set split_nets {}
  set slew_serial 0
  dict for {name loads} $over {
    set net [$block findNet $name]
    set x 0
    set y 0
    set worst_slew 0.0
    foreach load $loads {
      lassign $load pin slew
      set box [[$pin getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$slew > $worst_slew} { set worst_slew $slew }
    }
    set buffer [odb::dbInst_create $block $slew_master "eco_slew_[incr slew_serial]"]
    set branch [odb::dbNet_create $block "eco_slew_net_$slew_serial"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach load $loads {
      set pin [lindex $load 0]
      $pin disconnect
      $pin connect $branch
    }
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    lappend split_nets [list $name [llength $loads] $worst_slew]
  }
  puts "eco_hold: [llength $split_nets] nets over the slew limit of $slew_limit ps at SS split"

  set serial 0
  set added {}
  set skipped {}
  dict for {name count} $needs {
    set sta_pin [get_pins -quiet $name]
    if {![llength $sta_pin]} {
      lappend skipped "$name: not an instance pin"
      continue
    }
    set pin [sta::sta_to_db_pin $sta_pin]
    set before [get_property [get_pins $name] slack_max]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set chain {}
    set source [$pin getNet]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $buffer_master "eco_hold_[incr serial]"]
      set net [odb::dbNet_create $block "eco_hold_net_$serial"]
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend chain $buffer
      set source $net
    }
    set original [$pin getNet]
    $pin disconnect
    $pin connect $source
    set after [get_property [get_pins $name] slack_max]
    # setup guard at SS: buffers come off the end of the chain until the margin holds
    while {[llength $chain] && $after ne "" && abs($after) < 1e29 && $after < $setup_margin && $after < $before} {
      set last [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      set input [[$last findITerm A] getNet]
      set output [[$last findITerm Y] getNet]
      $pin disconnect
      odb::dbInst_destroy $last
      odb::dbNet_destroy $output
      $pin connect $input
      set after [get_property [get_pins $name] slack_max]
    }
    if {[llength $chain] < $count} {
      lappend skipped [format "%s: %d of %d buffers, setup at SS %.1f ps" $name [llength $chain] $count $after]
    }
    if {[llength $chain]} {
      lappend added [list $name [llength $chain] [lindex [dict get $worst $name] 0] $before $after]
    }
  }

  puts "eco_hold: [llength $added] endpoints to buffer, [llength $skipped] short of the target"
  detailed_placement
  check_placement
  dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 20 -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations != 0} { stop "$violations routing violations left after the repair" }
  filler_placement [split $::env(ECO_FILL)]
  check_placement

  set stream [open $::env(ECO_REPORT) w]
  puts $stream [format "target %.1f ps at every corner and mode, setup margin %.1f ps at SS, %d fill cells replaced" \
    $target $setup_margin $fill]
  foreach entry $added {
    lassign $entry name count slack before after
    puts $stream [format "buffered %s: %d BUFx2, worst hold %.2f ps, setup at SS %.1f -> %.1f ps" $name $count $slack $before $after]
  }
  foreach entry $skipped { puts $stream "short $entry" }
  foreach entry $split_nets {
    lassign $entry name count worst_slew
    puts $stream [format "split %s: %d loads over %.0f ps at SS, worst %.1f ps, moved to a BUFx6f at their centre" \
      $name $count $slew_limit $worst_slew]
  }
  close $stream
  write_db $::env(ECO_OUTPUT)
  puts "eco_hold: [llength $added] endpoints buffered with $serial BUFx2, [llength $skipped] short of the target, [llength $split_nets] nets split for slew"
  exit 0
}

stop "unknown step $step"
