set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops
# Every flop but those of the reset synchronizers, which scan mode bypasses, becomes its scan twin. SI stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} continue
  if {[string match u_clocks.u_sync_* $name]} continue
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# clock gates
# Each gate that synthesis inserted is sized for the flops behind it, so that it drives them without a buffer.
set gate_sizes {6 ICGx1 12 ICGx2 18 ICGx3 24 ICGx4 30 ICGx5 40 ICGx6p67DC 1000000 ICGx8DC}
set sized {}
foreach inst [$block getInsts] {
  if {![regexp {^ICGx\w+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} continue
  if {[string match u_clocks.* [$inst getName]]} continue
  set sinks [expr {[[[$inst findITerm GCLK] getNet] getITermCount] - 1}]
  foreach {limit cell} $gate_sizes {
    if {$sinks <= $limit} break
  }
  $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_$vt]
  dict incr sized $cell
}
puts "clock gates sized: $sized"
