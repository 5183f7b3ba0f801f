# Matutum-AMO build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8
RESULTS = build/flow/results/asap7/matutum_amo/base
# The ECO stage writes the final database and GDS as a flow variant of its own
FINAL = build/flow/results/asap7/matutum_amo/eco

# DFFHQx4 has no scan twin, and the platform resets this list, so it is set here
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The stock rules leave 2_1_floorplan.sdc to the floorplan step's side effect, so they run serially
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts global-route route finish check-floorplan layout-image model ci bench-check mutant-check global-place early-check \
	prove-mutants sim-reset sim-scan clock-report-cts clock-report views own-checks signoff eco

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

global-route:
	$(ORFS) $(CURDIR)/$(RESULTS)/5_1_grt.odb

route:
	$(ORFS) route

finish:
	$(ORFS) finish

check-floorplan: place
	CHECK_DB=$(RESULTS)/3_place.odb openroad -no_splash -exit scripts/check_floorplan.tcl

layout-image: place
	IMAGE_DB=$(RESULTS)/3_place.odb IMAGE_BOXES=build/flow/3_place.boxes openroad -no_splash -exit scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_image.py -rd boxes=build/flow/3_place.boxes -rd image=runs/placed.png

model:
	$(MAKE) -C model

# Continuous integration: bench, coverage, the flow through global placement, then
# mutants beside the early sign-off, and the floorplan check
# The checks that need no layout run beside the flow
ci:
	$(MAKE) --no-print-directory -j4 bench-check mutant-check prove-mutants global-place
	$(MAKE) --no-print-directory early-check
	CHECK_DB=$(RESULTS)/3_3_place_gp.odb openroad -no_splash -exit scripts/check_floorplan.tcl

bench-check:
	signoff run signoff/matutum_amo.toml --only lock,design,bench,coverage --out build/signoff/ci

mutant-check:
	signoff run signoff/matutum_amo.toml --only mutants --out build/signoff/mutants

# Equivalence proofs of the surviving mutants that no port shows
prove-mutants:
	scripts/prove_mutants.sh

global-place:
	$(ORFS) $(CURDIR)/$(RESULTS)/3_3_place_gp.odb

early-check:
	signoff run signoff/matutum_amo.toml --early $(RESULTS)/3_3_place_gp.odb

# Run flow steps by name without their prerequisites, to restart from a stage
# whose inputs changed in content (for example make do-4_1_cts do-4_cts)
do-%:
	$(ORFS) do-$*

# Netlist simulations and clock report before routing
sim-reset: synth
	scripts/run_check.sh reset_x scripts/reset_x_sim.sh $(RESULTS)/1_2_yosys.v

sim-scan: place
	scripts/run_check.sh scan_shift scripts/scan_shift_sim.sh $(RESULTS)/3_place.odb

clock-report-cts: cts
	CLOCK_DB=$(RESULTS)/4_cts.odb CLOCK_REPORT=build/views/clock_tree_cts.rpt openroad -threads 2 -no_splash -exit scripts/report_clock_tree.tcl

# ECO stage on the routed database: the last setup and hold misses, repaired with sign-off's parasitics
# where ECO_SPEF_DIR holds them, by threshold-voltage swaps that change no wire (with ECO_WIRE_NEUTRAL=0
# also by new and resized cells, whose nets are routed again), then the stock final report and GDS in
# the flow variant eco
ECO_SPEF_DIR ?=
ECO_WIRE_NEUTRAL ?= 1
eco: $(FINAL)/6_final.gds

$(FINAL)/6_final.gds: $(RESULTS)/6_final.odb flow/eco.tcl flow/eco_names.tcl flow/vt_swap.tcl flow/clock_slew.tcl flow/closure.tcl flow/numeric_budgets.tcl
	rm -f $(FINAL)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco ECO_SOURCE=../base ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_WIRE_NEUTRAL=$(ECO_WIRE_NEUTRAL) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(FINAL)/6_1_fill.odb
	NAMES_DB=$(FINAL)/6_1_fill.odb openroad -no_splash -exit flow/eco_names.tcl
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	test -s $@

$(RESULTS)/6_final.odb:
	$(ORFS) finish

# Hand-off views from the routed database: LEF, Liberty per mode and corner, netlists, SPEF and SDCs
views: eco
	VIEWS_DB=$(FINAL)/6_final.odb VIEWS_OUT=build/views/out scripts/write_views.sh

# Own checks on the routed database, each open only under its row in signoff/pending
own-checks: eco
	status=0; \
	scripts/run_check.sh floorplan env CHECK_DB=$(FINAL)/6_final.odb openroad -no_splash -exit scripts/check_floorplan.tcl || status=1; \
	scripts/run_check.sh slvt_share env CHECK_DB=$(FINAL)/6_final.odb openroad -no_splash -exit scripts/check_vt.tcl || status=1; \
	scripts/run_check.sh clock_tree env CLOCK_DB=$(FINAL)/6_final.odb CLOCK_REPORT=build/views/clock_tree.rpt \
		openroad -threads 2 -no_splash -exit scripts/report_clock_tree.tcl || status=1; \
	scripts/run_check.sh reset_x scripts/reset_x_sim.sh $(FINAL)/6_final.odb || status=1; \
	scripts/run_check.sh scan_shift scripts/scan_shift_sim.sh $(FINAL)/6_final.odb || status=1; \
	scripts/run_check.sh rate_change scripts/rate_change_sim.sh $(FINAL)/6_final.odb || status=1; \
	exit $$status

# Sign-off from a clean checkout: the flow to GDS, the views, the sign-off command and the own checks
signoff: eco
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/matutum_amo.toml --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

