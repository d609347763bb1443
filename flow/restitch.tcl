# Re-stitches the scan chains of a clock-tree database that was stitched column by column, as the stitch script
# did before its sort was corrected: the chain buffers, lockup latches and scan port buffers come out, and the
# stitch script runs again on the placed flops. Run with make restitch.
source $::env(SCRIPTS_DIR)/load.tcl
# the placement's constraints, since those written after the tree carry an exception through every scan input
# that the flow constraints no longer have
load_design 4_cts.odb 3_place.sdc
set block [ord::get_db_block]

# buffers that drive nothing but scan inputs, lockup latches, scan-out port buffers or other such buffers
proc chain_load {iterm chain_buffers} {
  set inst [$iterm getInst]
  set name [$inst getName]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" || [string match scan_lockup_* $name] || [string match scan_out*_buffer $name]} {
    return 1
  }
  return [dict exists $chain_buffers $name]
}
set chain_buffers {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $chain_buffers $name] || ![string match {BUF*} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    set loads 0
    set chain_only 1
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      if {![chain_load $iterm $chain_buffers]} {
        set chain_only 0
        break
      }
    }
    if {$loads && $chain_only} {
      dict set chain_buffers $name 1
      set changed 1
    }
  }
}

# buffers between the scan ports and their port buffers
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_in*} $name] && ![string match {scan_out*} $name]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] || [string match scan_*_buffer [$inst getName]]} {
        continue
      }
      if {[string match {scan_in*} $name] && [$iterm isInputSignal]} {
        dict set chain_buffers [$inst getName] 1
        set next [[$inst findITerm Y] getNet]
      } elseif {[string match {scan_out*} $name] && [$iterm isOutputSignal]} {
        dict set chain_buffers [$inst getName] 1
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
}

# take the chains apart
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $chain_buffers $name] || [string match scan_lockup_* $name] || [string match scan_in*_buffer $name]
      || [string match scan_out*_buffer $name]} {
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]] || [string match {scan_in*} [$bterm getName]]} {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $bterm disconnect
    }
  }
}
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "restitch: [dict size $chain_buffers] chain buffers and [expr {$removed - [dict size $chain_buffers]}] latches and port buffers removed, $dropped dangling nets dropped"

# stitch again, then legalize and repair hold on the new links
source $::env(RSMP_FLOW)/scan_stitch.tcl
global_connect
detailed_placement
set ::clock_tree_built 1
source $::env(RSMP_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
