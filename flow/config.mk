# dsd2pcm settings for OpenROAD-flow-scripts

export PLATFORM    = asap7
export DESIGN_NAME = dsd2pcm

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Every stage

export NUM_CORES             = 8
export SKIP_REPORT_METRICS   = 1
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Macros

MACRO_NAMES = fakeram7_256x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Libraries and corners

# Flops and clock cells take the first Vt named. Synthesis maps against
# the slow corner, where the platform would take the fast one.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraints

# SDC_FILE is gone after synthesis, so the clock tree hook reads DESIGN_SDC.
export SDC_FILE               = $(FLOW_DIR)/dsd2pcm.sdc
export DESIGN_SDC             = $(FLOW_DIR)/dsd2pcm.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Synthesis

export VERILOG_FILES          ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map and Yosys's early ABC pass give slow carry chains
# at the slow corner. Without them the adders come from the carry-lookahead
# map, and the flow's own ABC pass maps for delay.
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0

# Floorplan

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export OUTLINE_UTILIZATION = 53
export OUTLINE_ASPECT      = 1.5
# The outline was fixed at RTL freeze: what the two settings above gave for
# the synthesized netlist of the frozen RTL (run 06). outline.tcl keeps it.
export CORE_AREA           = 2.160 2.160 284.040 190.080
export DIE_AREA            = 0 0 286.200 192.240

# Spare cell groups, placed with the taps (dsd2pcm specification, Spare cells).
# SPARE_MIX lists each group's cells, its tie cell first.
export SPARE_PITCH      = 30
export SPARE_ROW_LENGTH = 6
export SPARE_MIX        = TIELOx1_ASAP7_75t_R:1 TIEHIx1_ASAP7_75t_R:1 INVx1_ASAP7_75t_R:2 \
	BUFx2_ASAP7_75t_R:2 BUFx4f_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 \
	AND2x2_ASAP7_75t_R:2 OR2x2_ASAP7_75t_R:2 AO21x1_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1 \
	XOR2x1_ASAP7_75t_R:1 DFFHQNx1_ASAP7_75t_L:1

# Signals on M2 to M7. M1 holds the cell pins and rails, and M8 and M9
# carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
# Stream port registers go by their pins before global placement, locked,
# and are freed after it.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/port_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
# At 0.60 the cells left the south-west and south-east corners of the core
# empty and packed the lanes under the table pairs (run 06). At 0.50 they
# spread over the core, with less global-route usage (17.64% against 17.91%)
# and 5 ps more setup slack at global route (run 09 trials).
export PLACE_DENSITY        = 0.50
# The placer's routability mode chased a congestion estimate that it never
# reached on this netlist (18 rounds with the spare cells in, HPWL 526,225
# um against 489,288 without it) and left 15% more wire, though global
# route has no overflow either way (runs 29 and 30). With the mode on, the
# lanes' early registers also pulled the table SRAMs' due time to 313 ps,
# before any net of the register tree could bring their clocks (run 30).
export GPL_ROUTABILITY_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# Repair puts long-wire buffers over the macros, up to 42 um from a free row
# and 34 um from a channel, beyond the legalizer's default reach of 500
# sites and 100 rows. The limits here are in microns.
export LEGALIZER_REACH       = 40 45
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(LEGALIZER_REACH)}

# Clock tree and repair

# The scan chains are stitched after the tree, in the order of its leaves.
export SCAN_STITCH_TCL        = $(FLOW_DIR)/scan_stitch.tcl
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
# BUFx16f rather than BUFx12: its stage is about 10 ps faster at the slow
# corner, and its higher load limit gives fewer and larger leaf clusters,
# so the tree has about a quarter fewer buffers and less skew.
export CTS_BUF_LIST           = BUFx16f_ASAP7_75t_L
# No dummy loads: the tree builder put 958 inverters on light leaves to even
# out their load (run 23), a tenth of the tree's cells, clocked every cycle.
# CTS_ARGS replaces the flow's own settings, so they are repeated here.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
# Design repair aims under the Liberty slew and capacitance limits by these
# percentages. With none, 81 pins of the run-01 netlist's routed database
# were over the 320 ps slew limit, by up to 17%, once extracted.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 10
# Repair aims 45 ps above zero setup slack. Extraction of the routed
# database took 11 ps off the global-route estimate in run 06, and the kit
# update's 10% higher wire capacitance takes another 27 ps off the worst
# path (forecast on run 06's database); the target is 20 ps after routing.
export SETUP_SLACK_MARGIN     = 45
# Hold: every path gets the first margin. Scan hops between two leaves of
# one parent buffer get the third, and every other path but the scan hops
# on one clock leaf the second (hold_repair.tcl says why).
export HOLD_SLACK_MARGIN      = 5
export FUNCTIONAL_HOLD_MARGIN = 15
# Between global route and sign-off at FF in the shift mode (run 23), the
# hold slack of a hop between two leaves of one parent buffer fell by 6.1 ps
# at worst (292 hops, 0.7 ps on average), and that of a hop on one leaf by
# 7.8 ps. The margin is the larger of the two plus 2 ps, for a class that
# the stitching makes three times larger. Hops between other leaves lost up
# to 16.0 ps and those from scan_in up to 20.4 ps, so they stay at the
# functional margin.
export SCAN_HOP_HOLD_MARGIN   = 10

# Global route

# Signals on M2 to M7 as set above. The stage repairs design and timing on
# the global routes, and the hook makes a second hold pass.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# Final report

# The hook restores setup margin by threshold voltage on the extracted
# routes (setup_margin.tcl). Extraction in the final step gave +42.9 ps at
# the slow corner on run 26's first closure, as sign-off at SS did, against
# release 1.1's +52.8 ps; the target is that figure. The kit-update ECO
# passes its own target. A swap stands only if the cell's hold slack stays
# at 5 ps, the flow's HOLD_SLACK_MARGIN, or where it was below, no lower.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export ROUTED_SETUP_TARGET = 53
export SETUP_MARGIN_SWAPS  = 1
export ROUTED_HOLD_FLOOR   = 5
