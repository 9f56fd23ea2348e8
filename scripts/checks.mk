# Project checks beyond sign-off

CHECK_FLOW ?= $(CURDIR)/build/flow
CHECK_BUILD ?= $(CURDIR)/build/checks
# The detailed placement where it is built, else the global one that CI builds
CHECK_PLACED_ODB ?= $(firstword $(wildcard $(CHECK_FLOW)/3_place.odb) $(CHECK_FLOW)/3_gpl.odb)
CHECK_FLOORPLAN_ODB ?= $(CHECK_FLOW)/2_macros.odb
CHECK_SYNTH_NETLIST ?= $(CHECK_FLOW)/1_synth.v

# The ECO's database and netlist once routed (the block that sign-off reads),
# else the final one, else the placed database
CHECK_FINAL_STAGE ?= $(firstword $(patsubst %.odb,%,$(notdir $(wildcard $(CHECK_FLOW)/7_eco.odb $(CHECK_FLOW)/6_final.odb))))
CHECK_FINAL_ODB ?= $(if $(CHECK_FINAL_STAGE),$(CHECK_FLOW)/$(CHECK_FINAL_STAGE).odb,$(CHECK_PLACED_ODB))
CHECK_FINAL_NETLIST ?= $(if $(CHECK_FINAL_STAGE),$(CHECK_FLOW)/$(CHECK_FINAL_STAGE).v)
CHECK_SHIFT_NETLIST := $(or $(CHECK_FINAL_NETLIST),$(CHECK_BUILD)/scan_shift/real/netlist.v)

.PHONY: check-floorplan check-targets check-scan-shift check-four-state check-pin-order check-handoff-sdc \
	check-views check-abstract check-parasitics hold-report check-handoff formal-mutants check-spares

check-floorplan:
	PLACED_ODB=$(CHECK_PLACED_ODB) FLOORPLAN_ODB=$(CHECK_FLOORPLAN_ODB) CHECKS_DIR=$(CHECK_BUILD)/floorplan \
		scripts/check_floorplan.sh

check-targets:
	TARGET_ODB=$(CHECK_FINAL_ODB) FLOORPLAN_ODB=$(CHECK_FLOORPLAN_ODB) CHECKS_DIR=$(CHECK_BUILD)/targets \
		scripts/check_targets.sh

# Shift through every chain, then through a copy of the netlist with chain 7 cut, then with scan_en
# dropped just before a compare, which the testbench's scan_en assertion must catch
check-scan-shift:
	@status=0; \
	scripts/scan_shift_sim.sh $(CHECK_FINAL_ODB) "$(CHECK_FINAL_NETLIST)" $(CHECK_BUILD)/scan_shift/real || status=1; \
	python3 scripts/break_chain.py $(CHECK_SHIFT_NETLIST) $(CHECK_BUILD)/scan_shift/real/scan_chains.txt \
		$(CHECK_BUILD)/scan_shift/broken.v 7 100 \
	&& scripts/expect_failure.sh broken-chain '^scan_shift: chain +7,.*FAIL$$' $(CHECK_BUILD)/scan_shift/broken.log \
		scripts/scan_shift_sim.sh $(CHECK_FINAL_ODB) $(CHECK_BUILD)/scan_shift/broken.v $(CHECK_BUILD)/scan_shift/broken \
	|| status=1; \
	rm -f $(CHECK_BUILD)/scan_shift/broken.v; \
	SCAN_SHIFT_ARGS=+scan_en_glitch=320 scripts/expect_failure.sh scan-en-glitch '^scan_shift: FAIL, scan_en protocol$$' \
		$(CHECK_BUILD)/scan_shift/glitch.log scripts/scan_shift_sim.sh $(CHECK_FINAL_ODB) "$(CHECK_FINAL_NETLIST)" \
		$(CHECK_BUILD)/scan_shift/glitch \
	|| status=1; \
	exit $$status

# Simulate each netlist from reset, then a copy of the synthesized one with rst_fab_n cut
check-four-state:
	@status=0; \
	for netlist in $(CHECK_SYNTH_NETLIST) $(CHECK_FINAL_NETLIST); do \
		scripts/four_state_sim.sh $$netlist $(CHECK_BUILD)/four_state/$$(basename $$netlist .v) || status=1; \
	done; \
	mkdir -p $(CHECK_BUILD)/four_state; \
	sed -e "s/\.\([A-Za-z_]*\)(rst_fab_n)/.\1(1'bz)/g" $(CHECK_SYNTH_NETLIST) > $(CHECK_BUILD)/four_state/reset_cut.v; \
	grep -q "(1'bz)" $(CHECK_BUILD)/four_state/reset_cut.v \
	&& scripts/expect_failure.sh reset-cut '^four_state: FAIL, control outputs unknown' \
		$(CHECK_BUILD)/four_state/reset_cut.log scripts/four_state_sim.sh $(CHECK_BUILD)/four_state/reset_cut.v \
	|| status=1; \
	rm -f $(CHECK_BUILD)/four_state/reset_cut.v; \
	exit $$status

# Pins of the routed block against the pin order, then a copy with two pins swapped
check-pin-order:
	PINS_ODB=$(CHECK_FINAL_ODB) CHECKS_DIR=$(CHECK_BUILD)/pin_order scripts/check_pin_order.sh

# Each hand-off SDC read alone with its Liberty model, then the block's own SDC, which must fail
check-handoff-sdc:
	VIEWS_DIR=$(CHECK_FLOW)/views CHECKS_DIR=$(CHECK_BUILD)/handoff_sdc scripts/check_handoff_sdc.sh

PYTHON_EXE ?= /opt/eda/bin/python3
CHECK_VIEWS ?= $(CHECK_FLOW)/views
CHECK_GDS ?= $(CHECK_FLOW)/$(CHECK_FINAL_STAGE).gds

# Time each corner's and mode's model against the routed block with its SPEF,
# with its output transitions and arcs, then bad models, which must fail: one
# written with set_driving_cell kept, one without its transition axes, one
# with an output transition scaled by 1.2 and one with an output's arcs dropped
check-views:
	VIEWS_DIR=$(CHECK_VIEWS) VIEWS_ODB=$(CHECK_FINAL_ODB) CHECKS_DIR=$(CHECK_BUILD)/views VIEW_MODES="func shift" \
		scripts/check_views.sh

# Compare the abstract with the GDS, then an abstract with a pin moved and
# one with the M4 obstruction cut, which must both fail
check-abstract:
	@mkdir -p $(CHECK_BUILD)/abstract; status=0; \
	$(PYTHON_EXE) scripts/check_abstract.py $(CHECK_VIEWS)/hoylake_acq.lef $(CHECK_GDS) $(CHECK_FLOW)/klayout.lyt || status=1; \
	scripts/expect_failure.sh abstract-pin-moved '^FAIL pin +ahb_haddr\[0\] M5' $(CHECK_BUILD)/abstract/pin_moved.log \
		$(PYTHON_EXE) scripts/check_abstract.py tests/cases/abstract_pin_moved.lef $(CHECK_GDS) $(CHECK_FLOW)/klayout.lyt \
	|| status=1; \
	scripts/expect_failure.sh abstract-obs-cut '^FAIL obstruction +M4 ' $(CHECK_BUILD)/abstract/obs_cut.log \
		$(PYTHON_EXE) scripts/check_abstract.py tests/cases/abstract_obs_cut.lef $(CHECK_GDS) $(CHECK_FLOW)/klayout.lyt \
	|| status=1; \
	exit $$status

# Hold by corner and mode on the routed block, with the hand-off SPEF
hold-report:
	VIEWS_DIR=$(CHECK_VIEWS) HOLD_ODB=$(CHECK_FINAL_ODB) CHECKS_DIR=$(CHECK_BUILD)/hold scripts/hold_report.sh

# Read each hand-off SPEF on the block under the guard, then the slow one on
# the block read flat from its DEF, where the reader misses the pins and nets
# inside modules and the guard must stop
check-parasitics:
	$(call require,$(CHECK_FINAL_ODB) $(CHECK_VIEWS)/hoylake_acq.def $(addprefix $(CHECK_VIEWS)/hoylake_acq_,SS.spef TT.spef FF.spef))
	@mkdir -p $(CHECK_BUILD)/parasitics; status=0; \
	for corner in SS TT FF; do \
		PARASITICS_ODB=$(CHECK_FINAL_ODB) PARASITICS_SPEF=$(CHECK_VIEWS)/hoylake_acq_$$corner.spef \
			openroad -no_init -exit -threads 4 scripts/check_parasitics.tcl > $(CHECK_BUILD)/parasitics/$$corner.log 2>&1 \
		|| { status=1; echo "check_parasitics: FAIL, $$corner (log $(CHECK_BUILD)/parasitics/$$corner.log)"; }; \
		grep -E '^(parasitics|check_parasitics):' $(CHECK_BUILD)/parasitics/$$corner.log; \
	done; \
	scripts/expect_failure.sh flat-block '^parasitics: STOP, .* [1-9][0-9]* pins and [1-9][0-9]* nets not found' \
		$(CHECK_BUILD)/parasitics/flat_block.log env PARASITICS_DEF=$(CHECK_VIEWS)/hoylake_acq.def \
		PARASITICS_SPEF=$(CHECK_VIEWS)/hoylake_acq_SS.spef openroad -no_init -exit -threads 4 scripts/check_parasitics.tcl \
	|| status=1; \
	exit $$status

# Every check of the hand-off views
check-handoff:
	$(call require,$(CHECK_FINAL_ODB) $(CHECK_GDS) $(CHECK_FLOW)/klayout.lyt $(addprefix $(CHECK_VIEWS)/,$(HANDOFF_VIEWS) \
		hoylake_acq_SS.spef hoylake_acq_TT.spef hoylake_acq_FF.spef))
	$(MAKE) -k check-pin-order check-handoff-sdc check-abstract check-parasitics check-views hold-report

# Prove the surviving mutants equivalent, then the mutations that are not and
# the refuted proof, which must all fail
formal-mutants:
	@status=0; \
	scripts/prove_mutants.sh --work $(CHECK_BUILD)/formal || status=1; \
	scripts/expect_failure.sh formal-mutants 'failed assertion' $(CHECK_BUILD)/formal_negative/driver.log \
		scripts/prove_mutants.sh --only mutant_held_valid --mutant tests/cases/formal_finish_on_cancel.json \
		--work $(CHECK_BUILD)/formal_negative \
	|| status=1; \
	scripts/expect_failure.sh formal-template 'failed assertion' $(CHECK_BUILD)/formal_negative_template/driver.log \
		scripts/prove_mutants.sh --only mutant_template_read_enable --mutant tests/cases/formal_template_read_level.json \
		--work $(CHECK_BUILD)/formal_negative_template \
	|| status=1; \
	scripts/expect_failure.sh formal-abort 'task prove: FAIL' $(CHECK_BUILD)/formal_negative_abort/driver.log \
		scripts/prove_mutants.sh --only mutant_abort_idle --mutant tests/cases/formal_abort_ignored.json \
		--work $(CHECK_BUILD)/formal_negative_abort \
	|| status=1; \
	scripts/expect_failure.sh formal-spectrum 'failed assertion' $(CHECK_BUILD)/formal_negative_spectrum/driver.log \
		scripts/prove_mutants.sh --only mutant_peak_accepted --mutant tests/cases/formal_peak_during_abort.json \
		--work $(CHECK_BUILD)/formal_negative_spectrum \
	|| status=1; \
	scripts/expect_failure.sh formal-refuted 'mutant_search_profile: task prove: (FAIL|UNKNOWN)' \
		$(CHECK_BUILD)/formal_refuted/driver.log \
		scripts/prove_mutants.sh --only mutant_search_profile --work $(CHECK_BUILD)/formal_refuted \
	|| status=1; \
	exit $$status

# Check the spare islands of the block that sign-off reads, then a copy with
# each planted fault, which must fail: an island removed, a spare output
# driving a functional pin, a spare input cut off its tie net and, with a
# metal patch table, a used spare's pin on a net of its own. The block has no
# patch, so PATCH_TABLE is empty and the last fault is left out.
SPARES_ODB ?= $(CHECK_FINAL_ODB)
PATCH_TABLE ?=

check-spares:
	@mkdir -p $(CHECK_BUILD)/spares/faults; status=0; \
	SPARES_ODB=$(SPARES_ODB) PATCH_TABLE="$(PATCH_TABLE)" CHECKS_DIR=$(CHECK_BUILD)/spares scripts/check_spares.sh \
	|| status=1; \
	for fault in missing_island driven_output floating_input wrong_net; do \
		case $$fault in \
			missing_island) pattern='^FAIL islands .*: pilot_r1c1 missing' ;; \
			driven_output) pattern='^FAIL outputs .*: spare_pilot_r1c1_nand2_0/Y drives ' ;; \
			floating_input) pattern='^FAIL inputs .*: spare_pilot_r1c1_nand2_1/A floating' ;; \
			wrong_net) pattern='^FAIL used .*: spare_[^ ]+ on spare_fault_net, not ' ;; \
		esac; \
		if [ $$fault = wrong_net ] && [ -z "$(PATCH_TABLE)" ]; then \
			echo "negative test wrong_net: not run, no patch table"; \
			continue; \
		fi; \
		bad=$(CHECK_BUILD)/spares/faults/$$fault.odb; \
		if SOURCE_ODB=$(SPARES_ODB) BAD_ODB=$$bad FAULT=$$fault PATCH_TABLE="$(PATCH_TABLE)" \
				openroad -no_init -exit -threads 1 scripts/plant_spares_fault.tcl \
				> $(CHECK_BUILD)/spares/faults/$$fault.plant.log 2>&1 && test -f $$bad; then \
			SPARES_ODB=$$bad PATCH_TABLE="$(PATCH_TABLE)" CHECKS_DIR=$(CHECK_BUILD)/spares/faults/$$fault \
				scripts/expect_failure.sh $$fault "$$pattern" $(CHECK_BUILD)/spares/faults/$$fault.log \
				scripts/check_spares.sh || status=1; \
		else \
			echo "negative test $$fault: FAIL, the fault could not be planted (log $(CHECK_BUILD)/spares/faults/$$fault.plant.log)"; \
			status=1; \
		fi; \
		rm -f $$bad; \
	done; \
	exit $$status
