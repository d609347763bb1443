# usage: DESIGN=placed.odb|def CONFIG=config.mk PIN_ORDER=pin_order.tcl SYNTH_STAT=synth_stat.txt \
#   openroad -exit scripts/check_floorplan.tcl

set failures 0

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc config_value {config name} {
  if {![dict exists $config $name]} { return "" }
  return [dict get $config $name]
}

# inputs
foreach name {DESIGN CONFIG PIN_ORDER SYNTH_STAT} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL inputs: $name is not given or not readable"
    exit 1
  }
}
set design_file $::env(DESIGN)
set config_file $::env(CONFIG)
set pin_order_file $::env(PIN_ORDER)
set synth_stat $::env(SYNTH_STAT)

set config {}
set stream [open $config_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set config $name $value
  }
}
close $stream
source $pin_order_file

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
if {[file extension $design_file] eq ".def"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
               fakeram_32x46 fakeram7_64x28} {
    read_lef $lef_dir/$lef.lef
  }
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / $::dbu}] }

# outline: a rectangle of 2:3 width to height
set width [um [$core dx]]
set height [um [$core dy]]
verdict [expr {abs($width / $height - 2.0 / 3.0) < 0.01}] outline \
  [format "core %.2f x %.2f um, width to height %.3f" $width $height [expr {$width / $height}]]

# starting utilization: the synthesized area over the core
set synth_area 0
set stream [open $synth_stat]
regexp {Chip area for (?:top )?module '\\?\w+':\s+([\d.]+)} [read $stream] -> synth_area
close $stream
set start [expr {100.0 * $synth_area / ($width * $height)}]
verdict [expr {abs($start - 54.0) <= 1.0}] utilization [format "%.1f%% of the core at synthesis (%.0f um2)" $start $synth_area]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "note utilization: %.1f%% of the core after placement" [expr {100.0 * $placed_area / ($width * $height)}]]

# routing layers
verdict [expr {[config_value $config MAX_ROUTING_LAYER] eq "M7"}] routing_layers \
  "signals routed from [config_value $config MIN_ROUTING_LAYER] to [config_value $config MAX_ROUTING_LAYER]"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} { lappend high_pins "[$bterm getName] on $layer" }
      } elseif {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] pin_layers \
  [expr {[llength $high_pins] ? "[lrange $high_pins 0 4]" : "signal pins on M1 to M7, supply pins on M9"}]

# pin sides and order
proc expand_pins {entries} {
  set names {}
  foreach entry $entries {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$bus\[$bit\]" }
    } else {
      lappend names $entry
    }
  }
  return $names
}
dict for {edge spec} $pin_order {
  set wrong {}
  set previous -1
  set out_of_order 0
  foreach name [expand_pins [dict get $spec pins]] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend wrong "$name missing"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      west { set ok [expr {[$box xMin] == [$die xMin]}]; set along $y }
      east { set ok [expr {[$box xMax] == [$die xMax]}]; set along $y }
      south { set ok [expr {[$box yMin] == [$die yMin]}]; set along $x }
      north { set ok [expr {[$box yMax] == [$die yMax]}]; set along $x }
    }
    if {!$ok} { lappend wrong "$name off the $edge edge" }
    if {$along <= $previous} { incr out_of_order }
    set previous $along
  }
  verdict [expr {[llength $wrong] == 0 && $out_of_order == 0}] pins_$edge \
    [expr {[llength $wrong] || $out_of_order ? "[llength $wrong] misplaced ([lrange $wrong 0 3]), $out_of_order out of order" : "[llength [expand_pins [dict get $spec pins]]] pins in table order"}]
}
set clock [$block findBTerm clk_core]
if {$clock ne "NULL" && [llength [$clock getBPins]]} {
  set box [[lindex [$clock getBPins] 0] getBBox]
  set offset [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2) / $dbu}]
  verdict [expr {$offset < 1.0}] clock_pin [format "clk_core %.2f um from mid-height" $offset]
}

# macros: side, orientation of the pin edge, and a keep-out in front of the pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum [expr {$sum + $x}]
    incr count
  }
  if {$count == 0} { return none }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
}
proc channel_depth {inst side} {
  set box [$inst getBBox]
  set depth 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    set area [$blockage getBBox]
    if {[$area yMin] > [$box yMin] || [$area yMax] < [$box yMax]} continue
    if {$side eq "east" && [$area xMin] == [$box xMax]} { set depth [expr {max($depth, [$area getDX])}] }
    if {$side eq "west" && [$area xMax] == [$box xMin]} { set depth [expr {max($depth, [$area getDX])}] }
  }
  return [expr {$depth / $::dbu}]
}
set macro_rules {
  u_framer fakeram_32x46 2 east west
  u_bin_mapper fakeram7_64x28 4 west middle
  u_out_reorder fakeram_32x46 2 west east
}
set row_overlaps 0
foreach {unit master count facing place} $macro_rules {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$unit.*" [$inst getName]]} { lappend found $inst }
  }
  set problems {}
  if {[llength $found] != $count} { lappend problems "[llength $found] of $count" }
  foreach inst $found {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} { lappend problems "$name not fixed" }
    if {[pin_side $inst] ne $facing} { lappend problems "$name pins face [pin_side $inst]" }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    switch $place {
      west { set ok [expr {[$box xMin] - [$core xMin] < 5 * $dbu}] }
      east { set ok [expr {[$core xMax] - [$box xMax] < 5 * $dbu}] }
      middle { set ok [expr {abs($centre - ([$core xMin] + [$core xMax]) / 2.0) < 5 * $dbu}] }
    }
    if {!$ok} { lappend problems "$name not at the $place" }
    if {[channel_depth $inst $facing] < 3.0} { lappend problems "$name has no channel in front of its pins" }
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMax] > [$box xMin] && [$area xMin] < [$box xMax] && [$area yMax] > [$box yMin] && [$area yMin] < [$box yMax]} {
        incr row_overlaps
      }
    }
  }
  verdict [expr {[llength $problems] == 0}] macros_$unit \
    [expr {[llength $problems] ? [join $problems {, }] : "$count $master at the $place, pins facing $facing, channels kept"}]
}
verdict [expr {$row_overlaps == 0}] row_keepout "$row_overlaps rows run under a macro"

# macros inside the core, apart from each other, on the manufacturing grid
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set area [$other getBBox]
    if {[$area xMax] > [$box xMin] && [$area xMin] < [$box xMax] && [$area yMax] > [$box yMin] && [$area yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict [expr {[llength $macros] > 0 && [llength $illegal] == 0}] macros_legal \
  [expr {[llength $illegal] ? [join [lrange $illegal 0 3] {, }] : "[llength $macros] macros inside the core, on the grid, apart"}]

# every supply pin on its net
set open_supplies 0
set first_open ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$first_open eq ""} { set first_open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
verdict [expr {$open_supplies == 0}] supplies \
  [expr {$open_supplies ? "$open_supplies supply pins unconnected, first $first_open" : "every supply pin is on VDD or VSS"}]

# scan chains: from each scan_in through flops, lockup latches and buffers to its scan_out
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set cell [$driver getInst]
    if {[string match u_clocks.u_gate_* [$cell getName]] || [string match u_clocks.u_scan_mux* [$cell getName]]} {
      return [$cell getName]
    }
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    if {$input eq "NULL"} { return [$cell getName] }
    set net [$input getNet]
  }
  return none
}
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} { return [list flop $inst] }
    if {[string match DLL* $master] && [string match scan_lockup* [$inst getName]]} { return [list latch $inst] }
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] && [string match scan_out* [[lindex [$output getBTerms] 0] getName]]} {
        return [list port [[lindex [$output getBTerms] 0] getName]]
      }
      if {$output ne "NULL"} {
        set next [scan_successor $output]
        if {[lindex $next 0] ne "none"} { return $next }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
  }
  return none
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
set chain_problems {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$chain\] missing"
    continue
  }
  set next [scan_successor [$port getNet]]
  set length 0
  set previous_root ""
  set latched 0
  while {[lindex $next 0] in {flop latch}} {
    lassign $next kind inst
    if {$kind eq "latch"} {
      set latched 1
      set next [scan_successor [[$inst findITerm Q] getNet]]
      continue
    }
    set root [clock_root $inst]
    if {$previous_root ne "" && $root ne $previous_root && !$latched} {
      lappend chain_problems "chain $chain enters [$inst getName] from another clock tree without a lockup latch"
    }
    set previous_root $root
    set latched 0
    set last $inst
    incr length
    set next [scan_successor [[$inst findITerm QN] getNet]]
    if {$length > $scan_flops} break
  }
  if {[lindex $next 0] ne "port" || [lindex $next 1] ne "scan_out\[$chain\]"} {
    lappend chain_problems "chain $chain does not end at scan_out\[$chain\]"
  } elseif {[string match u_clocks.u_sync_* [$last getName]]} {
    lappend chain_problems "chain $chain ends on a synchronizer stage"
  }
  set chained [expr {$chained + $length}]
  puts "note chain $chain: $length flops"
}
verdict [expr {[llength $chain_problems] == 0 && $chained == $scan_flops && $scan_flops > 0}] scan_chains \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 3] {; }] : "8 chains hold $chained of $scan_flops scan flops"}]

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
