# usage: DESIGN=6_final.odb SPEF=6_final.spef OUT=build/handoff STEP=abstract|sdc|liberty [MODE=func|shift]
#   [CORNER=SS|TT|FF] openroad -exit -no_splash -threads 1 scripts/handoff.tcl
# Each corner's timing model is written in a session of its own, since a session with several corners loaded gives
# the fast view the slow delays.

proc stop {message} {
  puts "handoff: FAIL $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not given" }
  return $::env($name)
}

proc written {file} {
  if {![file exists $file] || [file size $file] == 0} { stop "nothing written to $file" }
  puts "handoff: wrote $file ([file size $file] bytes)"
}

set design [file normalize [input DESIGN]]
set spef [file normalize [input SPEF]]
set out [file normalize [input OUT]]
set step [input STEP]
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [list $design $spef] {
  if {![file readable $file]} { stop "no file $file" }
}
if {$step ni {abstract sdc liberty}} { stop "step $step is none of abstract, sdc and liberty" }
set corner [expr {$step eq "liberty" ? [input CORNER] : "TT"}]
set mode [expr {$step eq "sdc" ? [input MODE] : "func"}]
if {$mode ni {func shift}} { stop "mode $mode is neither func nor shift" }
if {$corner ni {SS TT FF}} { stop "corner $corner is none of SS, TT and FF" }
file mkdir $out

# libraries of the corner
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
                 OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib
                 SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz} {
    set lib $lib_dir/asap7sc7p5t_[subst $group]
    if {![file readable $lib]} { stop "no library $lib" }
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_32x46.lib
read_liberty $lib_dir/fakeram7_64x28.lib

read_db $design
if {$step eq "abstract"} {
  # abstract and netlist, without the physical-only cells
  write_abstract_lef -bloat_occupied_layers $out/rsmp.lef
  written $out/rsmp.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out/rsmp.v
  written $out/rsmp.v
  puts "handoff: PASS abstract"
  exit 0
}

# parasitics and the constraints of the mode
read_spef $spef

# The SDC asks for clock arrivals while it is read, and a later set_load reaches the timer only when the
# parasitics are loaded again.
set clock_tree_built 1
if {[catch { source $root/constraints/$mode.sdc } message]} { stop "$mode.sdc: $message" }
read_spef $spef
set_propagated_clock [all_clocks]

if {$step eq "sdc"} {
  # clock arrivals resolved, so that the constraints stand without the sign-off helpers
  write_sdc -no_timestamp $out/rsmp_$mode.sdc
  written $out/rsmp_$mode.sdc
} else {
  write_timing_model -library_name rsmp_$corner -cell_name rsmp $out/rsmp_$corner.lib
  written $out/rsmp_$corner.lib
}
puts "handoff: PASS $step $mode $corner"
