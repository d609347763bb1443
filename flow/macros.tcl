set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle_x [expr {($core_left + $core_right) / 2}]
set middle_y [expr {($core_bottom + $core_top) / 2}]

set site [lindex [$block getRows] 0]
set site_width [expr {[[$site getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$site getSite] getHeight] / double($dbu)}]

# the SRAMs of one unit, by name
proc unit_macros {unit master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$unit.*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 911 "expected $count $master in $unit, found [llength $found]: $found"
  }
  return [lsort -dictionary $found]
}

proc place_on_grid {name x y orientation} {
  upvar core_left core_left core_bottom core_bottom site_width site_width row_height row_height
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# a channel of soft blockage in front of a pin edge keeps logic away, so routes and hold buffers fit there
proc pin_channel {name side width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $name] getBBox]
  set depth [expr {round($width * $dbu)}]
  if {$side eq "east"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setSoft
}

set channel 3.24
set clock_gap 2.16

# framer pair on the west edge, mirrored so that the pins face the forward engine
set framer [unit_macros u_framer fakeram_32x46 2]
set height 11.2
place_on_grid [lindex $framer 0] $core_left [expr {$middle_y - $clock_gap / 2 - $height}] MY
place_on_grid [lindex $framer 1] $core_left [expr {$middle_y + $clock_gap / 2}] MY
foreach name $framer { pin_channel $name east $channel }

# bin buffers as a column in the middle, split at mid-height to leave room for the clock root cluster
set bins [unit_macros u_bin_mapper fakeram7_64x28 4]
set width 14.63
set height 6.0
set root_gap 10.8
set x [expr {$middle_x - $width / 2}]
place_on_grid [lindex $bins 0] $x [expr {$middle_y + $root_gap / 2}] R0
place_on_grid [lindex $bins 1] $x [expr {$middle_y + $root_gap / 2 + $height + $clock_gap}] R0
place_on_grid [lindex $bins 2] $x [expr {$middle_y - $root_gap / 2 - $height}] R0
place_on_grid [lindex $bins 3] $x [expr {$middle_y - $root_gap / 2 - 2 * $height - $clock_gap}] R0
foreach name $bins { pin_channel $name west $channel }

# output pair on the east edge, pins facing the inverse engine
set outputs [unit_macros u_out_reorder fakeram_32x46 2]
set width 6.08
set height 11.2
place_on_grid [lindex $outputs 0] [expr {$core_right - $width}] [expr {$middle_y - $clock_gap / 2 - $height}] R0
place_on_grid [lindex $outputs 1] [expr {$core_right - $width}] [expr {$middle_y + $clock_gap / 2}] R0
foreach name $outputs { pin_channel $name west $channel }
