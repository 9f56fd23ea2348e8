# Hoylake-ACQ back end: clock tree, routing, fill, ECO and hand-off views

export SHIFT_SDC ?= $(CURDIR)/constraints/hoylake_acq_shift.sdc
SUBMAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
REPORT := flow/stage_report.tcl

.PHONY: cts grt route final eco views handoff checksums do-cts do-grt do-route do-final do-eco do-views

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

# Hand-off views: layout views and the pin report, then one session a corner and mode
views: eco
	@$(STAGE) views $(BUILD)/views/hoylake_acq_shift_FF.lib $(STAMPS)/7_eco.sum flow/views.tcl flow/views_layout.tcl \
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
