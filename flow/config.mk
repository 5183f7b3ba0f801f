# Matutum-AMO flow settings

export DESIGN_NAME = matutum_amo
export DESIGN_NICKNAME = matutum_amo
export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# Kit SRAM macros
SRAM_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Timing corners, each with the macros' typical views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# Every RAM is a kit macro, so register arrays stay flops and never become inferred memories.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export CORNER = WC

# LVT comes first, so flops and buffers are LVT. The kit's adder map and the early ABC pass
# give slow arithmetic at 800 MHz, so adders are left to the final ABC mapping.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL ?= 0

# Floorplan
# The core, 316.71 x 186.30 um at 1.70 to 1, holds 52% once routed: 17,470 um2 of synthesized cells grown
# by 25% for scan, buffering, taps, the tree and hold buffers, plus 8,880 um2 of macros.
export DIE_AREA = 0 0 318.87 188.46
export CORE_AREA = 1.08 1.08 317.79 187.38
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/post_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY ?= 0.62
# Sign-off's extraction read run 19's functional hold 10.5 ps below global route's (+3.9 ps there, -6.6 ps
# at FF), so the tree stage and global route repair hold with a margin of that size. With 10 ps at the tree
# stage, run 24's tree database left 6,350 endpoints under 15 ps at FF on global-route parasitics, each a
# buffer in the far slower repair at global route. A trial tree of the same placement repaired with 15 ps
# left 2,649, for 9,770 hold buffers at the tree stage instead of 6,254 (runs/tree_trials.rst).
export HOLD_SLACK_MARGIN = 15
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_global_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/read_constraints.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/repair_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/read_constraints.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_detail_place.tcl

# Stage inputs that the stock rules do not list, so that a changed hook reruns its stage
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
FLOW_CHECKS = $(PROJECT_ROOT)/flow/flow_checks.tcl
$(STAGE_RESULTS)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL) $(PROJECT_ROOT)/flow/scan_swap.tcl $(FLOW_CHECKS) \
	$(PROJECT_ROOT)/scripts/check_constraints.tcl $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL) $(FLOW_CHECKS)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(PROJECT_ROOT)/flow/fence.tcl $(PROJECT_ROOT)/flow/scan_stitch.tcl $(PROJECT_ROOT)/flow/clock_root.tcl $(FLOW_CHECKS)
$(STAGE_RESULTS)/3_4_place_resized.odb: $(PRE_RESIZE_TCL) $(POST_RESIZE_TCL) $(SDC_FILE)
$(STAGE_RESULTS)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)

# Clock tree: SLVT BUFx12 trunks, the SRAM clock pins moved onto the register tree, and repair
# only after the constraints are read again, since the port budgets follow the tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# Leaf clusters of up to 30 flops take one level off the tree (run 14). The tree builder scales the diameter to
# the shorter side of each clock net's sink region, so on the wide fabric and gated nets clusters of 80 um left
# registers over 110 um from their leaf buffer, whose slew buffers then put them one stage late (run 19). At 25
# every register leaf meets the slew limit; at 20 and below, lone registers hang on a branch buffer a level early.
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 25
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export MATUTUM_SDC = $(SDC_FILE)

# The stock timing reports never end once the port budgets count from pins behind the clock mux,
# so each stage's hook reports its own slack instead.
export SKIP_REPORT_METRICS = 1

# Global route, with the stock repair at its parasitics. Run 8 skipped that repair and read -113.1 ps at
# global route, where long nets of high fanout on M2 and M3 (one of 27 sinks with 96 ps of wire and 292 ps
# of slew) took the batch table's pick paths past the period; with a plain core clock the repair is fast.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_global_route.tcl
# Run 9's repair at global route began at -129.7 ps on 3,008 endpoints and had reached -29.9 ps after 350
# iterations in 12 minutes, working through every endpoint. Here it works on the worst tenth only; the ECO
# stage repairs the rest with the routed parasitics.
do-5_1_grt: export TNS_END_PERCENT = 10

# Detailed route: at most 31 passes (the router counts the bound inclusively). The first passes revisit
# the whole block (35 to 43 minutes each in run 16, at 48 GB on eight threads, where the router's memory
# grows with its threads); from the fifth on each took one to two and a half minutes, and eleven passes left
# six markers, still falling. The bound keeps a stagnant route from outlasting a working stretch, so that
# the stage always ends and writes its database, with what markers are left.
export DETAILED_ROUTE_END_ITERATION ?= 30

# Final report: the grid analysis needs a resistance on M8 and M9
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/pre_final_report.tcl

$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(PROJECT_ROOT)/flow/numeric_budgets.tcl $(PROJECT_ROOT)/flow/plain_core_clock.tcl \
	$(PROJECT_ROOT)/flow/clock_balance.tcl
$(STAGE_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(PROJECT_ROOT)/flow/closure.tcl \
	$(PROJECT_ROOT)/flow/vt_swap.tcl $(PROJECT_ROOT)/flow/clock_slew.tcl
