# setup repair on the placed design, ahead of legalization, so that the tree starts from met paths
# CI leaves it out, since it judges constraints and the floorplan and not timing
if {$::env(RSMP_PLACE_REPAIR)} {
  estimate_parasitics -placement
  repair_timing_helper -setup
}

# buffers, tie cells, lockup latches and port buffers added since the grid was built
global_connect
