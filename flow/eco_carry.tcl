# usage: ECO_STEP=check|apply ... openroad -exit -no_splash flow/eco_carry.tcl (see the Makefile's eco-carry target)
# Removes from the routed database the registers that the new synthesis netlist drops, once they are shown to be
# exactly the registers with a tied input. Every other cell stays where it is.

proc stop {message} {
  puts "eco_carry: FAIL $message"
  exit 1
}

proc need {args} {
  foreach name $args {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not given" }
  }
}

need ECO_STEP ECO_INPUT ECO_OLD_NETLIST ECO_NEW_NETLIST
set step $::env(ECO_STEP)
if {$step ni {check apply}} { stop "unknown step $step" }
foreach name {ECO_INPUT ECO_OLD_NETLIST ECO_NEW_NETLIST} {
  if {![file readable $::env($name)]} { stop "no file $::env($name)" }
}

# registers: flops, scan flops and latches, which keep their RTL names. Clock gates are numbered by synthesis, so
# only their count is compared.
set sequential {^(DFF|SDF|DHL|DLL)}

# register names of a Verilog netlist, without the escape, and its count of clock gates
proc netlist_registers {path} {
  set stream [open $path]
  set names [dict create]
  set cells 0
  set gates 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s+\($} $line -> cell name]} {
      incr cells
      if {[regexp $::sequential $cell]} { dict set names $name $cell }
      if {[string match ICG* $cell]} { incr gates }
    }
  }
  close $stream
  if {$cells == 0} { stop "no cell instance read from $path" }
  return [list $names $gates]
}

# a database name as the netlist writes it
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

lassign [netlist_registers $::env(ECO_OLD_NETLIST)] old old_gates
lassign [netlist_registers $::env(ECO_NEW_NETLIST)] new new_gates
set dropped [lsort [lmap name [dict keys $old] { if {[dict exists $new $name]} continue; set name }]]
set added [lsort [lmap name [dict keys $new] { if {[dict exists $old $name]} continue; set name }]]
puts "eco_carry: [dict size $old] registers and $old_gates clock gates in the released synthesis netlist,\
  [dict size $new] and $new_gates in the new one"

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# registers on the database whose data input is driven by a tie cell and that have no asynchronous set or reset:
# such a register holds the tied value from its first clock on, which is what the synthesis step replaces. (The
# first stages of the reset synchronizers have a tied input too, and their reset clears them.)
set registers [dict create]
set tied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $sequential [$master getName]]} continue
  dict set registers [plain [$inst getName]] $inst
  if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend tied [plain [$inst getName]]
    }
  }
}
set tied [lsort $tied]
puts "eco_carry: the new netlist drops [llength $dropped] registers: [join $dropped {, }]"
puts "eco_carry: the database has [llength $tied] registers with a tied input: [join $tied {, }]"

# the guard: the change must remove exactly the registers with a tied input, and nothing else
set faults {}
if {$old_gates != $new_gates} { lappend faults "the new netlist has $new_gates clock gates, the released one $old_gates" }
if {[llength $added]} { lappend faults "the new netlist adds registers: [join $added {, }]" }
if {![llength $dropped]} { lappend faults "the new netlist drops no register" }
foreach name $dropped {
  if {![dict exists $registers $name]} {
    lappend faults "$name, which the new netlist drops, is not on the database"
  }
}
foreach name $dropped {
  if {$name ni $tied} { lappend faults "$name, which the new netlist drops, has no tied input on the database" }
}
foreach name $tied {
  if {$name ni $dropped} { lappend faults "$name has a tied input on the database and the new netlist keeps it" }
}
if {[llength $faults]} {
  stop "the registers that the new netlist drops are not the ones with a tied input: [join $faults {; }]"
}
puts "eco_carry: guard passed: the [llength $dropped] registers that the new netlist drops are the ones with a tied\
  input"
if {$step eq "check"} { exit 0 }

need ECO_OUTPUT ECO_REPORT ECO_FILL ECO_STITCH_LOG FLOW_HOME
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl

# the chain that a register is on: scan hops (SI pins, lockup latches, buffers and inverters) forward to a scan_out
proc chain_of {inst} {
  set todo [list [[$inst findITerm QN] getNet]]
  set seen [dict create]
  set ports {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} { lappend ports $chain }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set output ""
      if {[string match SDF* $master] && $pin eq "SI"} {
        set output [$load findITerm QN]
      } elseif {[string match scan_lockup_* [plain [$load getName]]] && $pin eq "D"} {
        set output [$load findITerm Q]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach candidate [$load getITerms] { if {[$candidate isOutputSignal]} { set output $candidate } }
      }
      if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
    }
  }
  set ports [lsort -unique $ports]
  if {[llength $ports] != 1} { stop "[plain [$inst getName]] reaches scan_out ports {$ports}, not one" }
  return [lindex $ports 0]
}

# chain lengths of the stitching
if {![file readable $::env(ECO_STITCH_LOG)]} { stop "no file $::env(ECO_STITCH_LOG)" }
set stream [open $::env(ECO_STITCH_LOG)]
set lengths [dict create]
set latches ""
while {[gets $stream line] >= 0} {
  if {[regexp {^scan: chain (\d+) has (\d+) flops} $line -> chain count]} { dict set lengths $chain $count }
  regexp {^scan: (\d+) lockup latches} $line -> latches
}
close $stream
if {[dict size $lengths] != 8 || $latches eq ""} {
  stop "$::env(ECO_STITCH_LOG) does not give eight chains and the lockup latches"
}

# what each register drives and loads, read before any change
set removed [dict create]
foreach name $dropped {
  set inst [dict get $registers $name]
  foreach pin {D QN SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { stop "$name has no $pin net" }
  }
  set data_net [[$inst findITerm D] getNet]
  set tie ""
  foreach iterm [$data_net getITerms] {
    if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
  }
  set value [expr {[string match TIELO* [[$tie getMaster] getName]] ? 0 : 1}]
  set chain [chain_of $inst]
  dict set lengths $chain [expr {[dict get $lengths $chain] - 1}]
  dict set removed $name [dict create inst $inst tie $tie value $value chain $chain \
    output [[$inst findITerm QN] getNet] scan_in [[$inst findITerm SI] getNet] x [lindex [$inst getLocation] 0] \
    y [lindex [$inst getLocation] 1] orient [$inst getOrient]]
}

# every cell is held; only the new tie cells may move
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}
global_route -start_incremental

set touched [dict create]
set rewired {}
set cells_added {}
set cells_removed {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# the scan source of a removed register: its own scan input, past other removed registers
proc scan_source {name} {
  set net [dict get $::removed $name scan_in]
  for {set guard 0} {$guard < 100} {incr guard} {
    set from ""
    dict for {other entry} $::removed {
      if {[dict get $entry output] eq $net} { set from $other }
    }
    if {$from eq ""} { return $net }
    set net [dict get $::removed $from scan_in]
  }
  stop "the removed registers close a scan loop"
}

dict for {name entry} $removed {
  set inst [dict get $entry inst]
  set output [dict get $entry output]
  # scan hops on its output move to its scan source
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[dict exists $removed [plain [$load getName]]]} continue
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* [[$load getMaster] getName]] && $pin eq "SI") ||
        ([string match scan_lockup_* [plain [$load getName]]] && $pin eq "D")} {
      set source [scan_source $name]
      $iterm disconnect
      $iterm connect $source
      touch $source
      lappend rewired "[pin_name $iterm]: scan input from [plain [$output getName]] to [plain [$source getName]]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} { touch [$iterm getNet] }
  }
  # the register and the tie cell of its input go
  set tie [dict get $entry tie]
  set data_net [[$inst findITerm D] getNet]
  lappend cells_removed "$name ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  if {[llength [$data_net getITerms]] == 1} {
    lappend cells_removed "[plain [$tie getName]] ([[$tie getMaster] getName])"
    odb::dbInst_destroy $tie
    dict unset touched [$data_net getName]
    odb::dbNet_destroy $data_net
  }
}

# each removed register's functional loads get the value that it held (QN of a tied D), from a tie cell in its place
set serial 0
dict for {name entry} $removed {
  set output [dict get $entry output]
  set value [expr {1 - [dict get $entry value]}]
  set master_name [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { stop "no master $master_name" }
  set cell_name "eco_carry_tie_[incr serial]"
  set cell [odb::dbInst_create $block $master $cell_name]
  $cell setOrient [dict get $entry orient]
  $cell setLocation [dict get $entry x] [dict get $entry y]
  $cell setPlacementStatus PLACED
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  set loads [expr {[llength [$output getITerms]] - 1}]
  lappend cells_added "$cell_name ($master_name, [plain [$output getName]], $loads loads, for $name)"
}
global_connect

# only the new cells are legalized
detailed_placement
check_placement
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -droute_end_iter 20 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations != 0} { stop "$violations routing violations left after the change" }
filler_placement [split $::env(ECO_FILL)]
check_placement

set stream [open $::env(ECO_REPORT) w]
foreach entry $cells_removed { puts $stream "removed $entry" }
foreach entry $cells_added { puts $stream "added $entry" }
foreach entry $rewired { puts $stream "rewired $entry" }
foreach name [lsort [dict keys $touched]] { puts $stream "rerouted [plain $name]" }
dict for {chain count} $lengths { puts $stream "scan: chain $chain has $count flops" }
puts $stream "scan: $latches lockup latches"
close $stream
write_db $::env(ECO_OUTPUT)
puts "eco_carry: [llength $cells_removed] cells removed, [llength $cells_added] added, [llength $rewired] scan inputs\
  rewired, [dict size $touched] nets rerouted"
exit 0
