# Hoylake-ACQ back end: clock tree, routing, fill, ECO and hand-off views

export SHIFT_SDC ?= $(CURDIR)/constraints/hoylake_acq_shift.sdc
SUBMAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
REPORT := flow/stage_report.tcl

.PHONY: cts grt route final eco start start-gds metal metal-report router-probe router-probe-db router-check views handoff checksums do-cts do-grt do-route do-final do-eco do-metal do-views

# Clock tree and post-tree repair in both modes
cts: place
	@$(STAGE) 4_cts $(BUILD)/4_cts.odb $(STAMPS)/3_place.sum flow/setup.tcl flow/cts.tcl flow/cts_shift.tcl \
		$(REPORT) $(FUNC_SDC) $(SHIFT_SDC) -- $(SUBMAKE) do-cts

do-cts:
	$(OPENROAD) flow/cts.tcl
	$(OPENROAD) flow/cts_shift.tcl
	STAGE=4_cts MODE=func $(OPENROAD) $(REPORT)
	STAGE=4_cts MODE=shift $(OPENROAD) $(REPORT)

# Global routing, judged before detailed routing
grt: cts
	@$(STAGE) 5_grt $(BUILD)/5_grt.odb $(STAMPS)/4_cts.sum flow/setup.tcl flow/global_route.tcl \
		flow/congestion.py $(REPORT) -- $(SUBMAKE) do-grt

do-grt:
	$(OPENROAD) flow/global_route.tcl || { CONGESTION_STAGE=5_grt_congested \
		openroad -no_init -exit -python flow/congestion.py; exit 1; }
	openroad -no_init -exit -python flow/congestion.py
	STAGE=5_grt MODE=func $(OPENROAD) $(REPORT)
	STAGE=5_grt MODE=shift $(OPENROAD) $(REPORT)

# Detailed routing
route: grt
	@$(STAGE) 5_route $(BUILD)/5_route.odb $(STAMPS)/5_grt.sum flow/setup.tcl flow/detail_route.tcl $(REPORT) \
		-- $(SUBMAKE) do-route

do-route:
	$(OPENROAD) flow/detail_route.tcl
	STAGE=5_route MODE=func $(OPENROAD) $(REPORT)
	STAGE=5_route MODE=shift $(OPENROAD) $(REPORT)

# Fill, final database, GDS and picture
final: route
	@$(STAGE) 6_final $(BUILD)/6_final.gds $(STAMPS)/5_route.sum flow/setup.tcl flow/final.tcl flow/stream.tcl \
		flow/layout_picture.py $(REPORT) -- $(SUBMAKE) do-final

do-final:
	$(OPENROAD) flow/final.tcl
	klayout -zz -rd gds=$(FLOW_BUILD)/6_final.gds -rd picture=$(FLOW_BUILD)/6_final.png -r flow/layout_picture.py
	STAGE=6_final MODE=func $(OPENROAD) $(REPORT)
	STAGE=6_final MODE=shift $(OPENROAD) $(REPORT)

# Timing ECO on the routed block, functional mode first. A mode whose router
# stops on a pin without access point ends with code 3 and runs again.
eco: final
	@$(STAGE) 7_eco $(BUILD)/7_eco.odb $(STAMPS)/6_final.sum flow/setup.tcl flow/eco.tcl flow/extract.tcl $(REPORT) \
		$(FUNC_SDC) $(SHIFT_SDC) -- $(SUBMAKE) do-eco

do-eco:
	for mode in func shift; do \
		round=0; \
		until MODE=$$mode ECO_ROUND=$$round $(OPENROAD) flow/eco.tcl; do \
			[ $$? -eq 3 ] && [ $$round -lt 3 ] || exit 1; \
			round=$$((round + 1)); \
		done; \
	done
	STAGE=7_eco MODE=func $(OPENROAD) $(REPORT)
	STAGE=7_eco MODE=shift $(OPENROAD) $(REPORT)

# Release 1.2 starts from Release 1.1's routed block, committed as a compressed
# DEF, and changes only metal on it. The stages above rebuild Release 1.1's
# layout from its RTL; the metal change never reads them.
START := build/start/hoylake_acq.def

start:
	@mkdir -p $(dir $(START))
	xz -dc start/hoylake_acq_1.1.def.xz > $(START).part
	@cd $(dir $(START)) && sed 's/hoylake_acq.def$$/hoylake_acq.def.part/' $(CURDIR)/start/hoylake_acq_1.1.def.sha256 | sha256sum -c --quiet - \
		|| { echo "start: the unpacked DEF is not Release 1.1's routed block" >&2; exit 1; }
	mv $(START).part $(START)
	@echo "start: $(START) is Release 1.1's routed block"

# Stream the start as Release 1.1 streamed it, for the mask comparison
start-gds: start
	@$(STAGE) start_gds $(basename $(START)).gds $(START) flow/setup.tcl flow/stream.tcl flow/start_gds.tcl \
		-- $(OPENROAD) flow/start_gds.tcl

# Metal-only change from the patch table. A round whose router stops on a pin
# without access point ends with code 3 and runs again.
metal: start
	@$(STAGE) 8_metal $(BUILD)/8_metal.odb $(START) flow/setup.tcl flow/metal_eco.tcl flow/metal_patch.txt \
		flow/stream.tcl flow/restore_nets.py flow/net_changes.py flow/hierarchy.tcl \
		start/hoylake_acq_1.1.hierarchy $(REPORT) $(FUNC_SDC) $(SHIFT_SDC) -- $(SUBMAKE) do-metal

do-metal:
	round=0; \
	until ECO_ROUND=$$round $(OPENROAD) flow/metal_eco.tcl; do \
		[ $$? -eq 3 ] && [ $$round -lt 3 ] || exit 1; \
		round=$$((round + 1)); \
	done
	python3 flow/net_changes.py $(START) $(BUILD)/8_metal.def $(BUILD)/reports/8_metal_nets.txt
	STAGE=8_metal MODE=func $(OPENROAD) $(REPORT)
	STAGE=8_metal MODE=shift $(OPENROAD) $(REPORT)

# The router alone on the start block, for the markers that it reports
# there. It does not start without a global route (DRT-0626), so one spare
# register's D moves from its island's tie-low net to the next island's.
PROBE := build/probe
router-probe: start
	@mkdir -p $(PROBE)/flow $(PROBE)/backend
	FLOW_BUILD=$(CURDIR)/$(PROBE)/flow METAL_SCRATCH=$(CURDIR)/$(PROBE)/backend \
		METAL_PATCH=tests/cases/router_probe_patch.txt $(OPENROAD) flow/metal_eco.tcl
	@cat $(PROBE)/flow/reports/8_metal_markers.txt

# The same probe on Release 1.1's routed database (PROBE_DB, R06's
# build/flow/7_eco.odb) read directly in place of its DEF, to compare the
# router's markers on the two readings of one block. PROBE_OPTIONS=--remove-fillers
# routes without the fillers, as Release 1.1's route and ECO did.
PROBE_DB ?= $(BUILD)/7_eco.odb
PROBE_OPTIONS ?=
router-probe-db:
	$(call require,$(PROBE_DB))
	@mkdir -p build/probe_db/flow build/probe_db/backend build/probe_db/build
	for file in flow/*; do ln -sfn $(CURDIR)/$$file build/probe_db/flow/; done
	rm -f build/probe_db/flow/metal_eco.tcl
	python3 scripts/router_probe_db.py flow/metal_eco.tcl build/probe_db/flow/metal_eco.tcl $(PROBE_OPTIONS)
	FLOW_BUILD=$(CURDIR)/build/probe_db/build METAL_SCRATCH=$(CURDIR)/build/probe_db/backend METAL_START=$(abspath $(PROBE_DB)) \
		METAL_PATCH=$(CURDIR)/tests/cases/router_probe_patch.txt METAL_HIERARCHY=$(CURDIR)/start/hoylake_acq_1.1.hierarchy \
		$(OPENROAD) build/probe_db/flow/metal_eco.tcl
	@cat build/probe_db/build/reports/8_metal_markers.txt

# The router's rule checker alone, with no routing, in a window around each
# marker of the metal stage: on the start, the routed and the written block
router-check:
	$(call require,$(START) build/backend/8_metal_routed.def $(BUILD)/8_metal.def $(BUILD)/reports/8_metal_drc.rpt)
	@mkdir -p build/checks/router
	for layout in $(START) build/backend/8_metal_routed.def $(BUILD)/8_metal.def; do \
		name=$$(basename $$layout .def); \
		CHECK_LAYOUT=$$layout CHECK_MARKERS=$(BUILD)/reports/8_metal_drc.rpt CHECK_REPORT=build/checks/router/$$name.rpt \
			$(OPENROAD) flow/router_check.tcl > build/checks/router/$$name.log 2>&1 || exit 1; \
		grep '^router check:' build/checks/router/$$name.log; \
	done

# Masks that the metal change may alter, for the mask comparison. The patch
# routes on M2 to M4, and V4 and M5 reach the port pin of eq_handover_word[31].
METAL_MASKS := M1 V1 M2 V2 M3 V3 M4 V4 M5

# Timing of the metal change's paths at each corner and mode, on the views' SPEF
metal-report:
	$(call require,$(BUILD)/8_metal.odb $(addprefix $(BUILD)/views/hoylake_acq_,SS.spef TT.spef FF.spef))
	for corner in SS TT FF; do for mode in func shift; do \
		CORNER=$$corner MODE=$$mode $(OPENROAD) flow/metal_report.tcl || exit 1; \
	done; done

# Hand-off views of the changed block: layout views and the pin report, then
# one session a corner and mode
export VIEWS_SOURCE := 8_metal
views: metal
	@$(STAGE) views $(BUILD)/views/hoylake_acq_shift_FF.lib $(STAMPS)/8_metal.sum flow/views.tcl flow/views_layout.tcl \
		flow/pin_report.tcl flow/pin_order.txt $(FUNC_SDC) $(SHIFT_SDC) -- $(SUBMAKE) do-views

do-views:
	rm -rf $(BUILD)/views
	$(OPENROAD) flow/views_layout.tcl
	$(OPENROAD) flow/pin_report.tcl
	CORNER=SS MODE=func $(OPENROAD) flow/views.tcl
	CORNER=SS MODE=shift $(OPENROAD) flow/views.tcl
	CORNER=TT MODE=func $(OPENROAD) flow/views.tcl
	CORNER=TT MODE=shift $(OPENROAD) flow/views.tcl
	CORNER=FF MODE=func $(OPENROAD) flow/views.tcl
	CORNER=FF MODE=shift $(OPENROAD) flow/views.tcl

# Copy the views that the top reads into handoff/, to be committed. Sign-off
# compares them with the ones that each whole run builds.
HANDOFF_VIEWS := hoylake_acq.lef hoylake_acq_pins.txt \
	$(foreach mode,func shift,$(foreach corner,SS TT FF,hoylake_acq_$(mode)_$(corner).lib hoylake_acq_$(mode)_$(corner).sdc))

# Targets that only read a build stop when a product is missing, and never
# start a stage
require = @for file in $(1); do test -e $$file || { echo "$@: $$file is missing, build it first (make views)" >&2; exit 1; }; done

handoff:
	$(call require,$(addprefix $(BUILD)/views/,$(HANDOFF_VIEWS)))
	cp $(addprefix $(BUILD)/views/,$(HANDOFF_VIEWS)) handoff/
	@echo "handoff: copied $(words $(HANDOFF_VIEWS)) views from $(BUILD)/views"

# Checksums of the build products that stay out of the repository. The GDS
# header and the SPEF's *DATE line carry the time of writing, so those are
# summed without them.
CHECKSUM_VIEWS := hoylake_acq.def hoylake_acq.v hoylake_acq_physical.v hoylake_acq.lef hoylake_acq.gds \
	hoylake_acq_SS.spef hoylake_acq_TT.spef hoylake_acq_FF.spef

checksums:
	$(call require,$(addprefix $(BUILD)/views/,$(CHECKSUM_VIEWS)))
	cd $(BUILD)/views && sha256sum hoylake_acq.def hoylake_acq.v hoylake_acq_physical.v hoylake_acq.lef > checksums.txt
	cd $(BUILD)/views && for corner in SS TT FF; do \
		echo "$$(sed '/^\*DATE /d' hoylake_acq_$$corner.spef | sha256sum | cut -d' ' -f1)  hoylake_acq_$$corner.spef  (without its *DATE line)"; \
	done >> checksums.txt
	python3 scripts/gds_digest.py $(BUILD)/views/hoylake_acq.gds | sed 's|  .*/|  |' >> $(BUILD)/views/checksums.txt
	cat $(BUILD)/views/checksums.txt
