# clock wires are routed on M5 and above, so the tree is sized with M5's resistance
set_wire_rc -clock -layer M5

# lockup latches stitched before their nets were renamed share a name with their output net, which Verilog forbids
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL" && [$output getName] eq [$inst getName]} {
      $output rename "[$inst getName]_q"
    }
  }
}

# a strong buffer at the clk_core pin drives the wire to the root cluster, so the port's own driver sees one input
set block [ord::get_db_block]
set port_net [$block findNet clk_core]
set mux_input [[$block findInst u_clocks.u_scan_mux.u_mux] findITerm A1]
if {[$mux_input getNet] ne $port_net} {
  error "root cluster: clk_core does not reach the scan mux on A1"
}
# The clock path is built from SLVT cells, since with LVT the insertion from the pin was 490 ps against the
# 350 ps limit (run route-2).
set ::clock_buffer_master BUFx12_ASAP7_75t_SL
set pin_buffer [odb::dbInst_create $block [[$block getDataBase] findMaster $::clock_buffer_master] clk_core_pin_buffer]
set pin_net [odb::dbNet_create $block clk_core_pin]
$pin_net setSigType CLOCK
$mux_input disconnect
$mux_input connect $pin_net
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm Y] connect $pin_net
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
$pin_buffer setLocation [expr {[[$block getCoreArea] xMin] + 540}] [$pin_box yMin]
$pin_buffer setPlacementStatus PLACED
global_connect

# root cluster in the gap at the middle of the bin-buffer column
# hooks are sourced inside a procedure, so what the procedure below reads is global
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set ::center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc place_root_cell {name dx dy} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "root cluster: no instance $name"
  }
  set x [expr {$::center_x + round($dx * $::dbu)}]
  set y [expr {$::center_y + round($dy * $::dbu)}]
  set best ""
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    set distance [expr {abs([lindex $origin 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set origin [$best getOrigin]
  set x [expr {[lindex $origin 0] + (($x - [lindex $origin 0]) / $::site_width) * $::site_width}]
  $inst setOrient [$best getOrient]
  $inst setLocation $x [lindex $origin 1]
  $inst setPlacementStatus FIRM
}

# scan mux at the centre, the three root gates and their enable flops on the rows beside it
place_root_cell u_clocks.u_scan_mux.u_mux -0.5 0
place_root_cell u_clocks.u_gate_core.u_icg -4.0 0
place_root_cell u_clocks.u_gate_half.u_icg 1.0 1.08
place_root_cell u_clocks.u_gate_qtr.u_icg 1.0 -1.08
place_root_cell {u_clocks.core_enable_q$_DFFE_PP_} -4.0 1.08
place_root_cell u_clocks.u_half_enable 4.0 1.62
place_root_cell u_clocks.u_qtr_enable 4.0 -1.62

# the divider counter, merged by synthesis with the framer's quarter count
set counter {}
foreach inst [$block getInsts] {
  if {[string match {u_framer.quarter*} [$inst getName]]} {
    lappend counter [$inst getName]
  }
}
if {[llength $counter] != 2} {
  error "root cluster: expected two divider counter flops, found [llength $counter]"
}
place_root_cell [lindex $counter 0] -1.0 2.16
place_root_cell [lindex $counter 1] -1.0 -2.16

# scan mux and every clock gate in SLVT
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG*_ASAP7_75t_L $master] || [$inst getName] eq "u_clocks.u_scan_mux.u_mux"} {
    $inst swapMaster [[$block getDataBase] findMaster [regsub {_75t_L$} $master _75t_SL]]
    incr swapped
  }
}
puts "pre_cts: $swapped clock path cells swapped to SLVT"

# The root gates are ICGx5, whose clock pin takes 2.2 fF against the 5.9 fF of the ICGx8DC that the RTL names: the scan
# mux drove 20 fF at 114 ps of slew and took 74 ps (run route-4). An ICGx5 drives the two or three buffers below it.
foreach name {u_clocks.u_gate_core.u_icg u_clocks.u_gate_half.u_icg u_clocks.u_gate_qtr.u_icg} {
  [$block findInst $name] swapMaster [[$block getDataBase] findMaster ICGx5_ASAP7_75t_SL]
}

# the ungated root sinks move behind a buffer of their own, so the mux drives the three root gates directly
set root_net [$block findNet clk_root]
set free_buffer [odb::dbInst_create $block [[$block getDataBase] findMaster $::clock_buffer_master] clk_free_buffer]
set free_net [odb::dbNet_create $block clk_free]
$free_net setSigType CLOCK
foreach pin [$root_net getITerms] {
  set name [[$pin getInst] getName]
  if {[$pin isOutputSignal] || [string match u_clocks.u_gate_* $name]} {
    continue
  }
  $pin disconnect
  $pin connect $free_net
}
[$free_buffer findITerm A] connect $root_net
[$free_buffer findITerm Y] connect $free_net
place_root_cell clk_free_buffer -4.0 -1.08
set root_sinks [expr {[llength [$root_net getITerms]] - 1}]
if {$root_sinks != 4} {
  error "root cluster: clk_root drives $root_sinks pins, expected the three root gates and the free buffer"
}

# leaf gates drive their registers without a buffer, so a gate with more sinks is cloned, each clone taking the
# sinks of one patch of the gate's spread. A gate's registers are cut in two across their longer side until each
# part holds at most 16 registers and spans at most 25 um either way. Cutting by columns of x alone had left a clone
# with 14 registers at y = 17 to 31 um and two at 142 and 149 um, which saw 81.6 ps of clock slew at TT (run route-9).
set ::leaf_gate_sinks 16
set ::leaf_gate_span [expr {25 * $::dbu}]
proc leaf_patches {sinks} {
  set count [llength $sinks]
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
  set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$count == 1 || ($count <= $::leaf_gate_sinks && max($span_x, $span_y) <= $::leaf_gate_span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $sinks]
  if {$count > $::leaf_gate_sinks} {
    # the first part takes whole gates' worth, so that no more clones are made than the count needs
    set groups [expr {($count + $::leaf_gate_sinks - 1) / $::leaf_gate_sinks}]
    set half [expr {(($groups + 1) / 2) * $::leaf_gate_sinks}]
  } else {
    set half [expr {$count / 2}]
  }
  return [concat [leaf_patches [lrange $sorted 0 [expr {$half - 1}]]] [leaf_patches [lrange $sorted $half end]]]
}
proc split_leaf_gate {gate} {
  set block [ord::get_db_block]
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      set box [[$pin getInst] getBBox]
      lappend sinks [list $pin [$box xMin] [$box yMin]]
    }
  }
  set patches [leaf_patches $sinks]
  set index 0
  foreach patch $patches {
    set sum_x 0
    set sum_y 0
    foreach sink $patch {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $patch]}]
    set y [expr {$sum_y / [llength $patch]}]
    if {$index == 0} {
      set target $gate
    } else {
      set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$index"]
      foreach pin_name {CLK ENA SE} {
        [$target findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
      }
      set clone_net [odb::dbNet_create $block "[$net getName]_split_$index"]
      $clone_net setSigType CLOCK
      [$target findITerm GCLK] connect $clone_net
      foreach sink $patch {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $clone_net
      }
    }
    $target setLocation $x $y
    $target setPlacementStatus PLACED
    incr index
  }
  return [expr {$index - 1}]
}
set clones 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clocks.u_gate_* [$inst getName]]} {
    incr clones [split_leaf_gate $inst]
  }
}
puts "pre_cts: $clones leaf gate clones, at most $::leaf_gate_sinks registers a gate"

# Every leaf gate, clone or not, now sits at the centre of its registers and is sized again for them. An ICGx1 that
# placement had left 44 um from its five registers gave them 88 ps of clock slew at TT against 60 (run route-7). The
# load counts each register and each 4 um of the registers' half-perimeter, since an ICGx1 at the centre of two
# registers 23 um apart still gave 75.6 ps at SS with placement parasitics (run cts-10).
set resized {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICGx\w+_ASAP7_75t_(\w+)$} $master -> vt] || [string match u_clocks.u_gate_* [$inst getName]]} continue
  set xs {}
  set ys {}
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      set box [[$pin getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set half_perimeter [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
  set load [expr {[llength $xs] + $half_perimeter / 4.0}]
  foreach {limit cell} {4 ICGx1 8 ICGx2 12 ICGx3 1000 ICGx4} {
    if {$load <= $limit} break
  }
  $inst swapMaster [[$block getDataBase] findMaster ${cell}_ASAP7_75t_$vt]
  dict incr resized $cell
}
puts "pre_cts: leaf gates sized $resized"
global_connect
detailed_placement

# SRAM clock pins leave the tree builder, which would otherwise put them on a macro tree clocked well before the
# flops; they are hung on the nearest leaf of their own tree after it is built
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "pre_cts: [llength $::sram_clocks] SRAM clock pins held out of the tree"
