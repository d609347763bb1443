set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band [expr {round(10.8 * $dbu)}]

# the root gate that a clock pin hangs from, through leaf gates and buffers
proc clock_tree {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {[string match u_clocks.u_gate_* [$inst getName]] || [string match u_clocks.u_scan_mux* [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return [$inst getName] }
    set net [$input getNet]
  }
  return none
}

# scan flops by clock tree, each tree in a serpentine over bands of the die
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  dict lappend flops [clock_tree [$inst findITerm CLK]] [list $row $along $inst]
}
set order {}
foreach tree [lsort [dict keys $flops]] {
  # the band is the major key, so it is sorted last: lsort is stable
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $tree]]] {
    lappend order [list $tree [lindex $entry 2]]
  }
  puts "scan: [llength [dict get $flops $tree]] flops on [string map {u_clocks. {}} $tree]"
}
if {[llength $order] < $chain_count} {
  utl::error FLW 921 "only [llength $order] scan flops for $chain_count chains"
}

# disconnect a scan output from its tie cell
proc free_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# a buffer beside each scan port, like those of the other ports
proc port_buffer {bterm port_net direction {inner_net ""}} {
  set block [ord::get_db_block]
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  if {$direction eq "input"} {
    set inner_net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $inner_net
}

# chains
# A lockup latch, clocked with the flop before it, goes where a chain moves to another clock tree, so that the
# next tree's edge comes after the data has been held for half a period.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set length [expr {int(ceil([llength $order] / double($chain_count)))}]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set previous_net [port_buffer $scan_in $port_net input]
  set previous_tree ""
  set previous_flop ""
  foreach member $members {
    lassign $member tree flop
    if {$previous_flop ne "" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr latches
    }
    [$flop findITerm SI] connect $previous_net
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $output
    }
    set previous_net $output
    set previous_tree $tree
    set previous_flop $flop
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  free_port $scan_out
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $scan_out connect $port_net
  port_buffer $scan_out $port_net output $previous_net
  puts "scan: chain $chain has [llength $members] flops"
}
puts "scan: $latches lockup latches"
