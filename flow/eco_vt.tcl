# usage: ECO_INPUT=6_1_fill.odb ECO_SPEF=SS.spef ECO_OUTPUT=out.odb ECO_REPORT=eco.txt \
#   openroad -exit -no_splash flow/eco_vt.tcl
# Every cell on a setup path under the margin at SS that is not yet SLVT becomes its SLVT twin. The twins share
# footprint and pins, so the routing stands and only the final report and the GDS are made again.

proc stop {message} {
  puts "eco_vt: FAIL $message"
  exit 1
}

foreach name {ECO_INPUT ECO_SPEF ECO_OUTPUT ECO_REPORT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not given" }
}
foreach name {ECO_INPUT ECO_SPEF} {
  if {![file readable $::env($name)]} { stop "no file $::env($name)" }
}
set margin [expr {[info exists ::env(ECO_MARGIN)] ? $::env(ECO_MARGIN) : 5.0}]
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner, as sign-off times it
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  foreach lib [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                 OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
    if {![file readable $lib_dir/asap7sc7p5t_$lib]} { stop "no library asap7sc7p5t_$lib" }
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_liberty $lib_dir/fakeram_32x46.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_db $::env(ECO_INPUT)

# sign-off's parasitics of the routed database and the functional constraints
set stream [open $::env(ECO_SPEF)]
set divider /
while {[gets $stream line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $stream
sta::set_path_divider $divider
read_spef $::env(ECO_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
source $root/constraints/func.sdc
set_propagated_clock [all_clocks]

proc worst_setup {} {
  set paths [find_timing_paths -path_delay max]
  if {![llength $paths]} { stop "no setup path" }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set block [ord::get_db_block]
set db [ord::get_db]
set before [worst_setup]
set swapped {}
for {set round 1} {$round <= 5} {incr round} {
  set instances {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      lappend instances [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
  }
  set count 0
  foreach inst [lsort -unique $instances] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_[LR]$} $master -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    lappend swapped "[$inst getName] $master"
    incr count
  }
  puts [format "eco_vt: round %d, %d cells to SLVT, worst setup %.1f ps" $round $count [worst_setup]]
  if {$count == 0} break
}
set after [worst_setup]

set stream [open $::env(ECO_REPORT) w]
puts $stream [format "worst setup at SS before %.1f ps, after %.1f ps, margin %.1f ps" $before $after $margin]
foreach entry $swapped { puts $stream "swapped $entry" }
close $stream
write_db $::env(ECO_OUTPUT)
puts [format "eco_vt: %d cells swapped, worst setup %.1f to %.1f ps" [llength $swapped] $before $after]
