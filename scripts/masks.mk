# Masks of a metal revision

# Release 1.1's routed block, streamed from the committed start, against the
# metal change
MASK_START ?= build/start/hoylake_acq.gds
MASK_CHANGED ?= build/flow/8_metal.gds
MASK_ALLOWED ?= $(METAL_MASKS)
MASK_REPORT ?= build/checks/masks/mask_diff.txt
MASK_BUILD ?= build/checks/masks
MASK_TECH ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
PYTHON_EXE ?= /opt/eda/bin/python3
MASK_DIFF = $(PYTHON_EXE) scripts/gds_layer_diff.py --top hoylake_acq --tech $(MASK_TECH) --threads 4

.PHONY: mask-diff mask-diff-fault

# Layer by layer XOR of the two streams. Every changed layer must be in
# MASK_ALLOWED, which is empty by default.
mask-diff:
	$(MASK_DIFF) $(MASK_START) $(MASK_CHANGED) --allowed "$(MASK_ALLOWED)" --report $(MASK_REPORT)

# A copy of the start stream with an M3 bar added and a V2 cut taken out must
# fail with exactly those two layers outside the allowed M4 and V3. The small
# cases follow: the same planted change, a missing, a foreign and a cut-short
# file, a stream without the top cell and an M4 path of zero width.
mask-diff-fault:
	@mkdir -p $(MASK_BUILD)/faults; status=0; cases=$(MASK_BUILD)/cases; \
	$(PYTHON_EXE) tests/cases/make_mask_cases.py tiny $$cases > $(MASK_BUILD)/faults/cases.log 2>&1 \
		|| { echo "mask-diff-fault: FAIL, the small cases could not be written (log $(MASK_BUILD)/faults/cases.log)"; exit 1; }; \
	if $(MASK_DIFF) $$cases/start.gds $$cases/restream.gds --allowed "" > $(MASK_BUILD)/faults/restream.log 2>&1; then \
		echo "mask-diff-fault: control PASS, a restream with dates and split shapes changes no layer"; \
	else \
		echo "mask-diff-fault: control FAIL, the restream differs (log $(MASK_BUILD)/faults/restream.log)"; status=1; \
	fi; \
	if $(PYTHON_EXE) tests/cases/make_mask_cases.py plant $(MASK_START) $(MASK_BUILD)/planted.gds \
			> $(MASK_BUILD)/faults/plant.log 2>&1; then \
		sed 's/^/    /' $(MASK_BUILD)/faults/plant.log; \
		scripts/expect_failure.sh mask-planted '^FAIL changed outside the allowed list: V2 25/0, M3 30/0$$' \
			$(MASK_BUILD)/faults/planted.log $(MASK_DIFF) $(MASK_START) $(MASK_BUILD)/planted.gds --allowed "M4 V3" \
			--report $(MASK_BUILD)/faults/planted.txt \
		|| status=1; \
	else \
		echo "negative test mask-planted: FAIL, the change could not be planted (log $(MASK_BUILD)/faults/plant.log)"; \
		status=1; \
	fi; \
	rm -f $(MASK_BUILD)/planted.gds; \
	for fault in changed missing garbage truncated no_top zero_path; do \
		files="$$cases/start.gds $$cases/$$fault.gds"; \
		case $$fault in \
			changed) pattern='^FAIL changed outside the allowed list: V2 25/0, M3 30/0$$' ;; \
			missing) pattern='^mask_diff: FAIL, .*/missing.gds is missing$$' ;; \
			garbage) pattern='^mask_diff: FAIL, cannot read .*/garbage.gds: Stream has unknown format' ;; \
			truncated) files="$$cases/truncated.gds $$cases/start.gds"; \
				pattern='^mask_diff: FAIL, cannot read .*/truncated.gds: Unexpected end-of-file' ;; \
			no_top) pattern='^mask_diff: FAIL, .*/no_top.gds has no cell hoylake_acq ' ;; \
			zero_path) pattern='^mask_diff: FAIL, cannot compare M4 40/0$$' ;; \
		esac; \
		scripts/expect_failure.sh mask-$$fault "$$pattern" $(MASK_BUILD)/faults/$$fault.log \
			$(MASK_DIFF) $$files --allowed "M4 V3" || status=1; \
	done; \
	exit $$status
