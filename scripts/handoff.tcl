# usage: DESIGN=6_final.odb SPEF=6_final.spef OUT=build/handoff STEP=abstract|sdc|liberty|flat|model
#   [MODE=func|shift] [CORNER=SS|TT|FF] openroad -exit -no_splash -threads 1 scripts/handoff.tcl
# STEP=flat and STEP=model print the slack of the clk_core ports from the routed block and from its timing model.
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
if {$step ni {abstract sdc liberty flat model}} { stop "step $step is none of abstract, sdc, liberty, flat and model" }
set corner [expr {$step in {liberty flat model} ? [input CORNER] : "TT"}]
set mode [expr {$step eq "sdc" ? [input MODE] : "func"}]
if {$mode ni {func shift}} { stop "mode $mode is neither func nor shift" }
if {$corner ni {SS TT FF}} { stop "corner $corner is none of SS, TT and FF" }
file mkdir $out

# ports to compare, each with its delay referred to the clk_core port
proc compare {} {
  set inputs {smp_data smp_valid div_sync}
  foreach port $inputs {
    set_input_delay 0 -clock clk_core [get_ports $port*]
  }
  set_output_delay 0 -clock clk_core [get_ports smp_ready]
  foreach side {max min} {
    foreach port $inputs {
      report_port $port $side [find_timing_paths -from [get_ports $port*] -path_delay $side]
    }
    report_port smp_ready $side [find_timing_paths -to [get_ports smp_ready] -path_delay $side]
  }
  puts "handoff: PASS $::step $::corner"
  exit 0
}

proc report_port {port side paths} {
  if {![llength $paths]} { stop "no $side path at $port" }
  puts [format "slack %s %s %s %.2f" $::corner $port $side [get_property [lindex $paths 0] slack]]
}

# The timing model sits in a wrapper of its ports with the environment of the functional constraints.
if {$step eq "model"} {
  set model $out/rsmp_$corner.lib
  set netlist $out/rsmp.v
  foreach file [list $model $netlist] {
    if {![file readable $file]} { stop "no file $file" }
  }

  # wrapper with the ports of the hand-off netlist
  set stream [open $netlist]
  set ports {}
  set declarations {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction width name]} {
      lappend ports $name
      lappend declarations "  $direction $width$name;"
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $stream
  if {![llength $ports]} { stop "no port declared in $netlist" }
  set wrapper $out/compare_$corner.v
  set stream [open $wrapper w]
  puts $stream "module wrapper ([join $ports {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  rsmp block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $stream "endmodule"
  close $stream

  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*] 0]
  read_liberty $model
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $out/rsmp.lef
  read_verilog $wrapper
  link_design wrapper
  create_clock -name clk_core -period 1000 [get_ports clk_core]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 30 [all_clocks]
  set_clock_uncertainty -hold 10 [all_clocks]
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_inputs]
  set_load 5 [all_outputs]
  compare
}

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

if {$step eq "flat"} {
  # the timing model carries no on-chip-variation derate
  unset_timing_derate
  compare
} elseif {$step eq "sdc"} {
  # clock arrivals resolved, so that the constraints stand without the sign-off command's SDC procedures
  write_sdc -no_timestamp $out/rsmp_$mode.sdc
  written $out/rsmp_$mode.sdc
} else {
  write_timing_model -library_name rsmp_$corner -cell_name rsmp $out/rsmp_$corner.lib
  written $out/rsmp_$corner.lib
}
puts "handoff: PASS $step $mode $corner"
