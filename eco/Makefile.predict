# ------------------------------------------------------------------
# Makefile.predict
# Prediction revision build and sign-off
# ------------------------------------------------------------------

PREDICT_BUILD       := build/predict/flow
PREDICT_CONFIG      := signoff/tfm_predict.toml
PREDICT_UTIL_BAND   := 0.52 0.56

# The base build that the revision starts from, the base stages that are
# made first, and the last stage of the revision.
PREDICT_BASE        ?= build/flow
PREDICT_BASE_STAGES ?= floorplan final
PREDICT_STAGE       ?= views

# Every run in the prediction build must pass all of these settings. The
# stamps hash the design file, the floorplan script and the base database,
# and a run without them would rebuild the base design in that folder.
PREDICT_ENV  := TFM_REVISION=predict TFM_BASE_FLOORPLAN=$(PREDICT_BASE)/floorplan.odb
PREDICT_FLOW := FLOW_BUILD=$(PREDICT_BUILD) FLOW_DESIGN=eco/design_predict.json \
                FLOW_FLOORPLAN=eco/predict_floorplan.tcl FLOW_FLOOR_EXTRA=$(PREDICT_BASE)/floorplan.odb

.PHONY: predict predict-signoff predict-four-state predict-floorplan-selftest compare-pins compare-pins-selftest \
        predict-hold-buffers \
        predict-mutant-proof predict-p1-proof

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

predict: predict-src
	$(if $(PREDICT_BASE_STAGES),$(MAKE) --no-print-directory $(PREDICT_BASE_STAGES))
	$(PREDICT_ENV) $(MAKE) --no-print-directory $(PREDICT_STAGE) $(PREDICT_FLOW)

# A macro moved by one site and a pin without shapes must fail the
# floorplan stage.
predict-floorplan-selftest: predict-src
	$(PREDICT_ENV) $(MAKE) --no-print-directory synth $(PREDICT_FLOW)
	@mkdir -p build/predict/selftest
	cp $(PREDICT_BUILD)/synth.v build/predict/selftest/
	@if $(PREDICT_ENV) TFM_SELFTEST=1 TFM_BUILD=build/predict/selftest openroad -no_init -exit eco/predict_floorplan.tcl \
	    > build/predict/selftest/floorplan.log 2>&1; then \
	    echo "predict-floorplan-selftest: the moved macro and bare pin passed"; exit 1; \
	else \
	    grep "^FAIL" build/predict/selftest/floorplan.log; \
	    echo "predict-floorplan-selftest: the moved macro and bare pin failed as they must"; \
	fi

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# The four-state script reads design.json at its own project root, so the
# base targets run in a folder whose sources are links into the patched
# copy and whose scripts/four_state.tcl is a link to the frozen script.
# The self-test, a shell whose reset is never asserted, must fail there.
PREDICT_FOUR_STATE := build/predict/four_state

predict-four-state: predict-src
	rm -rf $(PREDICT_FOUR_STATE)
	mkdir -p $(PREDICT_FOUR_STATE)/scripts
	for item in rtl tb model tests macros design.json; do \
	    ln -s $(CURDIR)/$(PREDICT_SRC)/$$item $(PREDICT_FOUR_STATE)/$$item; \
	done
	ln -s $(CURDIR)/scripts/four_state.tcl $(PREDICT_FOUR_STATE)/scripts/four_state.tcl
	ln -s $(CURDIR)/eco $(PREDICT_FOUR_STATE)/eco
	$(MAKE) --no-print-directory -C $(PREDICT_FOUR_STATE) -f $(CURDIR)/Makefile four-state four-state-selftest

predict-hold-buffers: predict-src
	$(PREDICT_ENV) $(MAKE) --no-print-directory hold-buffers $(PREDICT_FLOW)

# The mutant that sets bit 0 of the classifier's engine_part reset value
# passes every bench run. A miter of the classifier against it must prove
# equal outputs under the block's reset (predict_enable is a core register
# on the same reset), and must fail without that reset.
PREDICT_PROOF := build/predict/proof

predict-mutant-proof: predict-src
	rm -rf $(PREDICT_PROOF)
	eco/proof/derive.sh $(PREDICT_SRC)/rtl/tfm_classify.sv $(PREDICT_PROOF)
	cp eco/proof/classify_miter.sv eco/proof/classify_miter.sby $(PREDICT_PROOF)/
	cd $(PREDICT_PROOF) && for task in block_prove scan_prove block_cover; do \
	    sby -f classify_miter.sby $$task > $$task.log 2>&1 || { tail -5 $$task.log; echo "predict-mutant-proof: $$task did not pass"; exit 1; }; \
	    grep "DONE" $$task.log; \
	done
	cd $(PREDICT_PROOF) && if sby -f classify_miter.sby free_bmc > free_bmc.log 2>&1; then \
	    echo "predict-mutant-proof: the miter without the block's reset passed"; exit 1; \
	fi; grep -q "DONE (FAIL" free_bmc.log || { tail -5 free_bmc.log; exit 1; }; grep "DONE\|failed assertion" free_bmc.log

# The tracking step's distance counter must hold the distance from the
# last event, loaded from (n - u - E) mod 4096 and saturated at 64, and
# every event must follow the update rule with that distance. The proof
# must pass on the patched classifier and fail on the distance assertion
# in a copy whose load keeps the low 7 bits.
PREDICT_P1_PROOF := build/predict/p1_proof

predict-p1-proof: predict-src
	rm -rf $(PREDICT_P1_PROOF)
	eco/proof/derive_p1.sh $(PREDICT_SRC)/rtl/tfm_classify.sv $(PREDICT_P1_PROOF)
	cp eco/proof/p1_saturation.sv eco/proof/p1_saturation.sby $(PREDICT_P1_PROOF)/
	cd $(PREDICT_P1_PROOF) && for task in prove reach; do \
	    sby -f p1_saturation.sby $$task > $$task.log 2>&1 || { tail -5 $$task.log; echo "predict-p1-proof: $$task did not pass"; exit 1; }; \
	    grep -q "DONE (PASS" $$task.log || { tail -5 $$task.log; exit 1; }; \
	    grep "reached cover\|successful proof\|DONE" $$task.log; \
	done
	cd $(PREDICT_P1_PROOF) && if sby -f p1_saturation.sby unsaturated > unsaturated.log 2>&1; then \
	    echo "predict-p1-proof: the unsaturated copy passed"; exit 1; \
	fi; grep -q "DONE (FAIL" unsaturated.log || { tail -5 unsaturated.log; exit 1; }; \
	grep -q "failed assertion p1_saturation.distance_held" unsaturated.log || { tail -5 unsaturated.log; exit 1; }; \
	grep "DONE\|failed assertion" unsaturated.log

PREDICT_PINS_OUT ?= runs/pin_comparison.rst

compare-pins:
	openroad -python -no_splash -exit scripts/compare_pins.py \
	    --base $(PREDICT_BASE)/final.odb --revision $(PREDICT_BUILD)/final.odb --out $(PREDICT_PINS_OUT)

# A copy of the revision with one pin moved must fail the comparison.
compare-pins-selftest:
	@mkdir -p build/predict/selftest
	TFM_DB=$(PREDICT_BUILD)/final.odb TFM_MOVED=build/predict/selftest/pin_moved.odb \
	    openroad -no_init -exit scripts/compare_pins_selftest.tcl > build/predict/selftest/pin_moved.log 2>&1
	@if openroad -python -no_splash -exit scripts/compare_pins.py --base $(PREDICT_BASE)/final.odb \
	    --revision build/predict/selftest/pin_moved.odb --out build/predict/selftest/pin_comparison.rst \
	    > build/predict/selftest/compare_pins.log 2>&1; then \
	    echo "compare-pins-selftest: the moved pin passed"; exit 1; \
	else \
	    grep "differs" build/predict/selftest/pin_comparison.rst; \
	    echo "compare-pins-selftest: the moved pin failed as it must"; \
	fi

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Mirrors the base sign-off: the command, then the project's own checks
# on the prediction databases, each run to its end, and the target fails
# at the end if any of them failed.
PREDICT_CHECKS := scan-shift clock-report vt-share check-utilization check-floorplan check-lef-access
PREDICT_CHECK_DB := SCAN_DB=$(PREDICT_BUILD)/final.odb SCAN_REPORT=$(PREDICT_BUILD)/reports/scan_chains.txt \
                    SCAN_DIR=build/predict/scan VT_DB=$(PREDICT_BUILD)/final.odb UTIL_DB=$(PREDICT_BUILD)/eco.odb

predict-signoff: predict
	status=0; \
	signoff run $(PREDICT_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory predict-four-state || { echo "predict-signoff: four-state failed"; status=1; }; \
	for check in $(PREDICT_CHECKS); do \
	    $(PREDICT_ENV) TFM_UTIL_BAND="$(PREDICT_UTIL_BAND)" $(MAKE) --no-print-directory $$check \
	        $(PREDICT_FLOW) $(PREDICT_CHECK_DB) || { echo "predict-signoff: $$check failed"; status=1; }; \
	done; \
	for check in compare-pins compare-pins-selftest predict-floorplan-selftest; do \
	    $(MAKE) --no-print-directory $$check || { echo "predict-signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
