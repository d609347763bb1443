# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 straps, M7 straps, and an M8 and M9 mesh whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The SRAMs' grid reaches the core grid only at the M6 straps beside them. M7 straps carry that current up to M8 at
# every M6 crossing, where through M5 alone an SRAM corner dropped 7.5% of the supply.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 1.0
# Both M8 straps (VSS first) must lie in the 4.7 um gap between two M6 pairs, or the stacks from M5 land on the
# other net's M6 strap and are left out. With an offset of 1.5 the VSS strap covered a pair, and no VSS stack was
# built (run route-2).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.5 -pitch 10.8 -offset 2.3
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays break the cut spacing above M6
# seven cuts a stack keep its M6 and M7 pads at 0.52 um, under the deck's 0.64 um limit on their height (M6.W.2)
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply pins, joined to the M6 straps
define_pdn_grid -name sram -macro -cells {fakeram_32x46 fakeram7_64x28} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
