export DESIGN_NAME = rsmp
export DESIGN_NICKNAME = rsmp
export PLATFORM = asap7

RSMP_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export RSMP_FLOW = $(RSMP_HOME)/flow

# sources
RSMP_RTL ?= $(RSMP_HOME)/rtl
RSMP_PACKAGE ?= $(RSMP_RTL)/rsmp_pkg.sv
export VERILOG_FILES = $(RSMP_PACKAGE) $(filter-out %/rsmp_pkg.sv,$(sort $(wildcard $(RSMP_RTL)/*.sv)))
export SDC_FILE = $(RSMP_HOME)/constraints/flow.sdc
export RSMP_FLOW_SDC = $(SDC_FILE)

# libraries
# LVT comes first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_32x46.lib $(LIB_DIR)/fakeram7_64x28.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis at the slow corner
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(RSMP_FLOW)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export RSMP_GATE_MIN_FLOPS = 4

# floorplan
# The core is 54% full at synthesis and 2:3 (765 rows of 2,550 sites), inside margins of 2.16 um at the sides and
# 3.24 um at top and bottom, so that the die is 2:3 as well. It was sized again after the split-table change, which
# took synthesis from 17,111 to 15,348 um2 (48% of the core frozen before it).
export CORE_AREA = 2.16 3.24 139.86 209.79
export DIE_AREA = 0 0 142.02 213.03
export FOOTPRINT_TCL = $(RSMP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(RSMP_FLOW)/macros.tcl
export TAPCELL_TCL = $(RSMP_FLOW)/tapcell.tcl
export PDN_TCL = $(RSMP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(RSMP_FLOW)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# placement
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(RSMP_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(RSMP_FLOW)/place_repair.tcl
export RSMP_PLACE_REPAIR ?= 1

# clock tree and repair
export PRE_CTS_TCL = $(RSMP_FLOW)/pre_cts.tcl
# Trees are built below the root gates and the free root buffer only, so the scan mux drives the root gates
# directly, and leaf gates drive their registers unbuffered. Branches are balanced after the tree in POST_CTS_TCL.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL \
  -sink_clustering_size 30 -sink_clustering_max_diameter 50 -clk_nets {clk_free clk_gated clk_half clk_qtr} -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RSMP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
# routing cost route-3 16 ps of the setup slack that the repair after the tree had just met
export SETUP_SLACK_MARGIN = 25
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(RSMP_FLOW)/pre_grt.tcl
# Global routing keeps what overflow is left after ten rounds, and detailed routing stops after twenty
# iterations, so that a run ends with its violations listed. Repair at global route is left out.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 20
# the kit's technology LEF has no antenna rules
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(RSMP_FLOW)/post_drt.tcl

# final report and GDS
export PRE_FINAL_REPORT_TCL = $(RSMP_FLOW)/final_rc.tcl
# the kit's fakeram macros have a LEF view and no layout
export GDS_ALLOW_EMPTY = fakeram.*

# report_checks -from never ends where scan_mode selects the clock ahead of a reference pin
export SKIP_REPORT_METRICS = 1
