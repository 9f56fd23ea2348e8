# Hoylake-ACQ implementation flow

FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
export FLOW_BUILD := $(CURDIR)/$(BUILD)
export FUNC_SDC ?= $(CURDIR)/constraints/hoylake_acq_func.sdc
export SCAN_REPLACE ?= $(wildcard $(CURDIR)/flow/scan_replace.tcl)
export SCAN_STITCH ?= $(wildcard $(CURDIR)/flow/scan_stitch.tcl)
SCAN_REPORT := $(if $(SCAN_REPLACE)$(SCAN_STITCH),$(wildcard $(CURDIR)/flow/scan_report.tcl))
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))

OPENROAD := openroad -no_init -exit -threads 4
STAGE := flow/stage.sh
STAMPS := $(BUILD)/stamps

# ORFS synthesis; the platform sets DONT_USE_CELLS itself, so it goes on the command line
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/hoylake_acq/base
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD)/orfs NUM_CORES=4 FUNC_SDC=$(FUNC_SDC) RTL_FILES="$(RTL_FILES)" \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan floorplan-init macros pins pdn regions gpl spares spare-plan place picture clean do-synth

synth:
	@$(STAGE) 1_synth $(BUILD)/1_synth.v $(RTL_FILES) flow/config.mk flow/synth_canonicalize.tcl flow/synth_report.tcl \
		-- $(MAKE) --no-print-directory do-synth DONT_USE="$(DONT_USE)"

do-synth:
	$(ORFS) clean_synth
	$(ORFS) $(abspath $(ORFS_RESULTS))/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	mkdir -p $(BUILD)/reports
	NETLIST=$(FLOW_BUILD)/1_synth.v $(OPENROAD) flow/synth_report.tcl | tee $(BUILD)/reports/synth.txt

# Floorplan, macros, pins and power grid
floorplan: pdn

floorplan-init: synth
	@NETLIST=$(FLOW_BUILD)/1_synth.v $(STAGE) 2_floorplan $(BUILD)/2_floorplan.odb $(STAMPS)/1_synth.sum \
		flow/setup.tcl flow/floorplan.tcl $(SCAN_REPLACE) $(SCAN_REPORT) -- $(OPENROAD) flow/floorplan.tcl

macros: floorplan-init
	@$(STAGE) 2_macros $(BUILD)/2_macros.odb $(STAMPS)/2_floorplan.sum flow/setup.tcl flow/macros.tcl \
		-- $(OPENROAD) flow/macros.tcl

pins: macros
	@$(STAGE) 2_pins $(BUILD)/2_pins.odb $(STAMPS)/2_macros.sum flow/setup.tcl flow/pins.tcl flow/pin_order.txt \
		-- $(OPENROAD) flow/pins.tcl

pdn: pins
	@$(STAGE) 2_pdn $(BUILD)/2_pdn.odb $(STAMPS)/2_pins.sum flow/setup.tcl flow/pdn.tcl \
		-- $(OPENROAD) flow/pdn.tcl

# Regions and placement
regions: pdn
	@$(STAGE) 2_regions $(BUILD)/2_regions.odb $(STAMPS)/2_pdn.sum flow/setup.tcl flow/regions.tcl \
		-- $(OPENROAD) flow/regions.tcl

gpl: regions
	@$(STAGE) 3_gpl $(BUILD)/3_gpl.odb $(STAMPS)/2_regions.sum flow/setup.tcl flow/global_place.tcl flow/stage_checks.tcl \
		$(FUNC_SDC) $(SCAN_STITCH) $(SCAN_REPORT) -- $(OPENROAD) flow/global_place.tcl

spares: gpl
	@$(STAGE) 3_spares $(BUILD)/3_spares.odb $(STAMPS)/3_gpl.sum flow/setup.tcl flow/spares.tcl flow/spare_islands.txt \
		flow/stage_checks.tcl $(FUNC_SDC) -- $(OPENROAD) flow/spares.tcl

# Write the island plan again from the floorplan, to be committed
spare-plan: macros
	FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -exit scripts/plan_spares.tcl

place: spares
	@$(STAGE) 3_place $(BUILD)/3_place.odb $(STAMPS)/3_spares.sum flow/setup.tcl flow/place.tcl flow/stage_checks.tcl $(FUNC_SDC) \
		-- $(OPENROAD) flow/place.tcl

picture: place
	@$(STAGE) picture $(BUILD)/3_place.png $(STAMPS)/3_place.sum flow/picture.py \
		-- openroad -no_init -exit -python flow/picture.py

clean:
	rm -rf $(BUILD)

# Back end and the project's own checks
include flow/backend.mk
include scripts/checks.mk

SIGNOFF := signoff run signoff/hoylake_acq.toml -j 8

.PHONY: ci model-test signoff routed-picture

# Reference model self-test
model-test:
	python3 model/test_model.py

# Continuous integration: function checks, the flow through global placement,
# the early sign-off of its constraints and taps, and the floorplan targets on
# the placement. The function checks run beside the flow, to keep CI near 20 minutes.
ci: model-test
	@mkdir -p build/signoff; status=0; \
	echo "== function checks beside the flow, log in build/signoff/ci.log"; \
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci > build/signoff/ci.log 2>&1 & checks=$$!; \
	$(MAKE) gpl || status=1; \
	wait $$checks || status=1; \
	cat build/signoff/ci.log; \
	exit $$status
	$(SIGNOFF) --early $(BUILD)/3_gpl.odb --out build/signoff/early
	$(MAKE) check-floorplan

# Every level from a clean checkout to GDS, then sign-off with the own checks
# beside it; both run to the end (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan check-targets check-scan-shift check-four-state check-spares check-handoff
signoff: views
	@mkdir -p build/checks; status=0; \
	echo "== own checks: $(OWN_CHECKS), log in build/checks/own_checks.log"; \
	$(MAKE) -k $(OWN_CHECKS) > build/checks/own_checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || { status=1; echo "== own checks: FAIL"; }; \
	grep -E 'PASS|FAIL' build/checks/own_checks.log; \
	exit $$status

# Picture of the routed wiring on M4 to M7, for the run records
routed-picture:
	$(call require,$(FLOW_BUILD)/7_eco.gds)
	klayout -zz -rd gds=$(FLOW_BUILD)/7_eco.gds -rd picture=$(FLOW_BUILD)/7_eco_wiring.png -r flow/routed_picture.py
