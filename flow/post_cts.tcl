set block [ord::get_db_block]
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driven_registers 0
    foreach pin [$current getITerms] {
      if {[string match {[SD][DF]F*} [[[$pin getInst] getMaster] getName]]} {
        incr driven_registers
      }
      if {[$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK"} {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          # dummy loads that balance the tree drive nothing
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        }
      }
    }
    if {$driven_registers > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}
# each SRAM gets a buffer of its own beside its clock pin, driven from the input of the nearest leaf buffer, so that
# it is clocked with that leaf's registers and the leaf net keeps its length
set sram_buffer_master [[$block getDataBase] findMaster $::clock_buffer_master]
foreach entry $::sram_clocks {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set location [[$driver getInst] getLocation]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf of $net_name drives a register"
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set source $best
  if {[string match BUF* [[$leaf_driver getMaster] getName]]} {
    set source [[$leaf_driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master "[$inst getName]_clock_buffer"]
  set sram_net [odb::dbNet_create $block "[$inst getName]_clock"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm clk] connect $sram_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "post_cts: $name clock buffer fed from [$source getName], beside leaf [$best getName] [format %.1f [expr {$best_distance / 1000.0}]] um away"
}
# A register far from its leaf buffer gets a buffer of its own beside it, on the root net of its tree, and the
# balancing below delays that branch like any other. A reset synchronizer stage at the die centre had been put on a
# clk_qtr leaf 75 um away, with 75 ps of clock slew at TT (run route-3).
set far_distance [expr {50 * [$block getDbUnitsPerMicron]}]
set far_sinks 0
foreach root_name {clk_gated clk_free clk_half clk_qtr} {
  set root_net [$block findNet $root_name]
  foreach leaf [tree_leaves $root_net] {
    set driver [$leaf getFirstOutput]
    if {$leaf eq $root_net || $driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach pin [$leaf getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![string match {[SD][DF]F*} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_distance} {
        continue
      }
      set buffer [odb::dbInst_create $block $sram_buffer_master "[$inst getName]_clock_buffer"]
      set sink_net [odb::dbNet_create $block "[$inst getName]_clock"]
      $sink_net setSigType CLOCK
      $pin disconnect
      $pin connect $sink_net
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm Y] connect $sink_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "post_cts: [$inst getName] on a buffer of its own from $root_name, leaf [$leaf getName] [format %.1f [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]] um away"
      incr far_sinks
    }
  }
}
puts "post_cts: $far_sinks registers far from their leaf"
global_connect
detailed_placement

# The tree builder puts one buffer between a root net and the tree of its plain registers (clkbuf_regs_0_), which
# drives only that tree's first buffer and added 22 ps to every register behind it (run route-4). Such a buffer is
# taken out, and the tree's first buffer hangs on the root net.
set bypassed 0
foreach root_name {clk_gated clk_free clk_half clk_qtr} {
  foreach pin [[$block findNet $root_name] getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads {}
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} continue
    $load disconnect
    $load connect [$block findNet $root_name]
    puts "post_cts: [$inst getName] bypassed, [[$load getInst] getName] hangs on $root_name"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr bypassed
  }
}
puts "post_cts: $bypassed single-load buffers on root nets bypassed"

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(RSMP_FLOW_SDC)
estimate_parasitics -placement

# Every branch below the root gates and the free root buffer is delayed to the latest one, so that the registers of
# all three domains, gated leaves included, see the clock at the same time. Arrivals are read with scan_mode at 0,
# since the scan clock reaches the same pins.
proc tree_registers {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match {[SD][DF]F*} $master] && [[$pin getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc root_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach root {clk_gated clk_free clk_half clk_qtr} {
    foreach pin [[$block findNet $root] getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set registers {}
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          set registers [tree_registers $output]
        }
      } elseif {[string match {[SD][DF]F*} $master]} {
        set registers [list "[$inst getName]/CLK"]
      }
      if {[llength $registers]} {
        lappend branches [list $root [$inst getName] [[$pin getMTerm] getName] $registers]
      }
    }
  }
  return $branches
}
proc delay_branch {root_name inst_name pin_name count} {
  set block [ord::get_db_block]
  set load [[$block findInst $inst_name] findITerm $pin_name]
  set location [[$block findInst $inst_name] getLocation]
  for {set index 0} {$index < $count} {incr index} {
    set serial [incr ::balance_serial]
    set buffer [odb::dbInst_create $block [[$block getDataBase] findMaster $::clock_buffer_master] "clkbalance_$serial"]
    set net [odb::dbNet_create $block "clkbalance_net_$serial"]
    $net setSigType CLOCK
    set input [$load getNet]
    $load disconnect
    $load connect $net
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
  }
}
set ::balance_serial 0
set_case_analysis 0 [get_ports scan_mode]
foreach round {1 2} {
  set measured {}
  set latest 0.0
  foreach branch [root_branches] {
    set mean [mean_arrival [lindex $branch 3]]
    lappend measured [list {*}[lrange $branch 0 2] [llength [lindex $branch 3]] $mean]
    set latest [expr {max($latest, $mean)}]
  }
  foreach entry $measured {
    lassign $entry root inst_name pin_name registers mean
    # whole buffers up to the latest branch, never past it, so that the latest branch sets the insertion delay
    set count [expr {int(floor(($latest - $mean) / 23.0))}]
    puts [format "post_cts: round %d %s branch %s, %d registers at %.1f ps, latest %.1f ps, %d buffers added" \
      $round $root $inst_name $registers $mean $latest $count]
    if {$count > 0} {
      delay_branch $root $inst_name $pin_name $count
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
unset_case_analysis [get_ports scan_mode]

# Each stage bypass select fans out to a whole stage's output mux, and its buffers took 100 ps ahead of the muxes.
# The selects take their clock one buffer early, from the input of their leaf buffer: the inverse engine's length-32
# select started the worst paths at -11.9 ps, met by 17.9 ps after the move (run cts-8).
proc advance_clock {inst_name} {
  set clock_pin [[[ord::get_db_block] findInst $inst_name] findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set source [[[$driver getInst] findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $source
  return 1
}
set advanced 0
foreach inst [$block getInsts] {
  if {![string match *.bypass_stage* [$inst getName]]} continue
  if {[advance_clock [$inst getName]]} {
    puts "post_cts: [$inst getName] clocked one level early"
    incr advanced
  }
}
if {$advanced == 0} {
  error "post_cts: no stage bypass select on a leaf buffer"
}
estimate_parasitics -placement

# Slew and load on the enables of the leaf gate clones, which no repair has seen yet. The margin is for the routed
# wires: without it the clones' scan-enable pins ended at 0.351 ns against 0.32 (run route-3).
repair_design -slew_margin 20
repair_timing_helper -setup

# Useful skew: a register that launches a path still missing setup after repair, and whose own input has room,
# is clocked one level early per round, at most two. The deep adders into the inverse engine's multiplier sums missed
# by 35 ps after repair, from partial products with 185 ps or more of input slack (run route-7). Delaying the sums'
# clocks instead met them but set the insertion delay at 363.9 ps against 350 (run route-9). A sum takes every
# partial product of its multiplier, so each round looks at every register's worst launched path. The early
# registers below one parent buffer get BUFx12 of their own, for up to 24 registers each, fed from the parent's
# input: hung on the parent's net itself, they loaded it with up to 31 pins and gave back most of the gain (run
# route-10).
proc early_parent {net} {
  set leaf [$net getFirstOutput]
  if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
    return NULL
  }
  set parent [[[$leaf getInst] findITerm A] getNet]
  set driver [$parent getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return $parent
}
set early_levels [dict create]
set early_serial 0
foreach round {1 2 3} {
  estimate_parasitics -placement
  set groups [dict create]
  set parents [dict create]
  foreach cell [get_cells -filter "ref_name=~*DF*"] {
    set output_slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $output_slack} {
        set output_slack $slack
      }
    }
    if {$output_slack >= 10} continue
    set input_slack [get_property [get_pins -of_objects $cell -filter "name==D"] slack_max]
    if {$input_slack eq "" || $input_slack < 80} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $early_levels [$inst getName]] && [dict get $early_levels [$inst getName]] >= 2} continue
    set parent [early_parent [[$inst findITerm CLK] getNet]]
    if {$parent eq "NULL"} continue
    dict set parents [$parent getId] $parent
    lassign [$inst getLocation] x y
    dict lappend groups [$parent getId] [list $inst $x $y]
    dict incr early_levels [$inst getName]
    puts [format "post_cts: round %d %s launches at %.1f ps with %.1f ps before it, clock %d levels early" \
      $round [$inst getName] $output_slack $input_slack [dict get $early_levels [$inst getName]]]
  }
  if {[dict size $groups] == 0} break
  set buffers 0
  dict for {key members} $groups {
    set source [[[[dict get $parents $key] getFirstOutput] getInst] findITerm A]
    set members [lsort -integer -index 1 $members]
    for {set start 0} {$start < [llength $members]} {incr start 24} {
      set buffer [odb::dbInst_create $block [[$block getDataBase] findMaster $::clock_buffer_master] "clkearly_[incr early_serial]"]
      set net [odb::dbNet_create $block "clkearly_net_$early_serial"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$source getNet]
      [$buffer findITerm Y] connect $net
      set chunk [lrange $members $start [expr {$start + 23}]]
      set sum_x 0
      set sum_y 0
      foreach member $chunk {
        lassign $member inst x y
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
      $buffer setPlacementStatus PLACED
      incr buffers
    }
  }
  puts "post_cts: round $round, $buffers early clock buffers"
  global_connect
  detailed_placement
}
puts "post_cts: [dict size $early_levels] registers clocked early"

# An early register launches one level sooner into the scan input of the next register of its chain as well, and
# that path is short. Each such scan input gets two BUFx2 per level, since the repair below reads hold with slow
# delays at the fast corner: after the first version of this step the scan input behind an early register missed
# hold by 22.2 ps at FF (run route-10).
set hold_master [[$block getDataBase] findMaster BUFx2_ASAP7_75t_R]
set padded 0
dict for {name levels} $early_levels {
  set output [[[$block findInst $name] findITerm QN] getNet]
  if {$output eq "NULL"} continue
  foreach pin [$output getITerms] {
    if {[[$pin getMTerm] getName] ne "SI"} continue
    set location [[$pin getInst] getLocation]
    for {set index 0} {$index < 2 * $levels} {incr index} {
      set buffer [odb::dbInst_create $block $hold_master "scan_hold_[incr padded]"]
      set net [odb::dbNet_create $block "scan_hold_net_$padded"]
      [$buffer findITerm A] connect [$pin getNet]
      [$buffer findITerm Y] connect $net
      $pin disconnect
      $pin connect $net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
    }
  }
}
puts "post_cts: $padded hold buffers on scan inputs behind early registers"
global_connect
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
