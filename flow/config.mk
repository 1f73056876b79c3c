# Colyton-CPE on IHP SG13G2, OpenROAD-flow-scripts settings

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = colyton_cpe
export DESIGN_NICKNAME = colyton_cpe

# Macros
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
# The kit's fast SRAM view is characterized at -55 C.
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# Corners
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 0.03
# Estimates use wire parasitics fitted to sign-off's extraction, per corner.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/parasitics.tcl

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/flow.sdc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The outline is derived in flow/floorplan.tcl.
export DIE_AREA = 0 0 2265.12 1617.84
export CORE_AREA = 10.08 11.34 2255.04 1606.50
export MAKE_TRACKS = $(PROJECT_DIR)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/floorplan_diodes.tcl
export PRE_PDN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
# Pins at least 3 um apart, so the 128-bit hit bus does not gather on a few tracks of the edge
export PLACE_PINS_ARGS = -min_distance 3
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
# Routability mode inflates the slot table past its region and never converges (GPL-0087).
export GPL_ROUTABILITY_DRIVEN = 0
# Global placement stops at 20% overflow, where R1's placer stopped when it reverted a diverging
# step (GPL-0999). Run to the default 10% it spread the prefetch-to-merger cone to -3.1 ns of
# placed slack, against -2.1 ns at 20%; detailed placement legalizes the rest.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.2
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/blockages_lift.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/regions_release.tcl

# Clock tree
# flow/clock_trunk.tcl builds the trunk of core_clk (roots, branches and one tap per region) and
# sets the tree builder's arguments. The kit's fanout limit of 8 binds the leaves. Buffers 300 um
# apart on the upper levels gave the lowest insertion delay and skew of 100 to 400 um on the
# placed block.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_trunk.tcl
# Port budgets follow the tree's mean arrival, so timing is repaired after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export PROJECT_SDC = $(PROJECT_DIR)/flow/flow.sdc
export CLOCK_NDR_TCL = $(PROJECT_DIR)/build/flow/longlife/clock_ndr.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_post.tcl
# Trunk nets are routed first, between global and detailed routing, with Metal2 and Metal3
# closed away from their pins (flow/route_clock_first.tcl, run by the project's Makefile), and
# held as FIXED wiring while the router lays the other nets.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_clock_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_clock_restore.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
