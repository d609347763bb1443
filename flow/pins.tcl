source $::env(RSMP_FLOW)/pin_order.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_length 0.192

proc expand_pins {entries} {
  set names {}
  foreach entry $entries {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $entry
    }
  }
  return $names
}

# every port once
set placed {}
dict for {edge spec} $pin_order {
  foreach name [expand_pins [dict get $spec pins]] {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 901 "pin order names $name, which is no port of [$block getName]"
    }
    if {[dict exists $placed $name]} {
      utl::error FLW 902 "pin order names $name twice"
    }
    dict set placed $name $edge
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed $name]} {
    utl::error FLW 903 "port $name is missing from the pin order"
  }
}

# each edge centred, on its layer's tracks
dict for {edge spec} $pin_order {
  set layer [dict get $spec layer]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
    set centre [expr {([$die yMin] + [$die yMax]) / 2}]
    set size [list $pin_length $width]
  } else {
    set tracks [$grid getGridX]
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set size [list $width $pin_length]
  }
  set middle 0
  foreach track $tracks {
    if {$track > $centre} break
    incr middle
  }
  set names [expand_pins [dict get $spec pins]]
  set pitch [dict get $spec pitch]
  set first [expr {$middle - $pitch * ([llength $names] - 1) / 2}]
  if {$first < 0 || $first + $pitch * ([llength $names] - 1) >= [llength $tracks]} {
    utl::error FLW 904 "the $edge pins do not fit on the edge at a pitch of $pitch tracks"
  }
  set index $first
  foreach name $names {
    set along [expr {[lindex $tracks $index] / double($dbu)}]
    switch $edge {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index $pitch
  }
}
