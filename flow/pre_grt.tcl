# The overflow lies in vertical tracks across the middle band of the die, so the vertical layers above M3 keep more
# of their capacity; M2, where most pins are reached, keeps the platform's reduction.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.05

# the tree's non-default rules are dropped, since the router otherwise spends its congestion rounds taking them
# off one net at a time
set stripped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr stripped
  }
}
puts "pre_grt: non-default rule taken off $stripped nets"
