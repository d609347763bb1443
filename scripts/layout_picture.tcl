# cell boxes of a database, one line each, for layout_picture.py
if {[file extension $::env(DESIGN)] eq ".def"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
               asap7sc7p5t_28_SRAM_1x_220121a fakeram_32x46 fakeram7_64x28} {
    read_lef $lef_dir/$lef.lef
  }
  read_def $::env(DESIGN)
} else {
  read_db $::env(DESIGN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

set colour unit
if {[info exists ::env(COLOUR)]} { set colour $::env(COLOUR) }
if {$colour ni {unit vt}} {
  puts "layout_picture: FAIL unknown COLOUR $colour (unit or vt)"
  exit 1
}

if {$colour eq "unit"} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match FILL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $out "$kind [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
  close $out
  exit 0
}

# every instance with its master: macro, physical, clock or cell
# The clock network is read from the nets' signal type in the database (set by clock tree synthesis), so no
# library or constraint is loaded here.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$inst isPlaced]} {
    puts "layout_picture: FAIL [$inst getName] ($master_name) is not placed"
    exit 1
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
    set kind physical
  } elseif {[string match ICG* $master_name] || [string match u_clocks.* [$inst getName]]} {
    set kind clock
  } else {
    set kind cell
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set kind clock }
    }
  }
  set box [$inst getBBox]
  puts $out "$kind [$inst getName] $master_name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
