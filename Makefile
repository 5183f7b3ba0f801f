# Matutum-AMO build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8
RESULTS = build/flow/results/asap7/matutum_amo/base

# DFFHQx4 has no scan twin, and the platform resets this list, so it is set here
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts global-route route finish check-floorplan layout-image model ci bench-check global-place early-check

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

# Continuous integration: bench, flow through global placement, early sign-off, floorplan check
ci: bench-check global-place early-check
	CHECK_DB=$(RESULTS)/3_3_place_gp.odb openroad -no_splash -exit scripts/check_floorplan.tcl

bench-check:
	signoff run signoff/matutum_amo.toml --only lock,design,bench --out build/signoff/ci

global-place:
	$(ORFS) $(CURDIR)/$(RESULTS)/3_3_place_gp.odb

early-check: global-place
	signoff run signoff/matutum_amo.toml --early $(RESULTS)/3_3_place_gp.odb
