# Final timing and hand-off views of a routed variant (VARIANT, set in mk/clock.mk)

.PHONY: handoff-settings report-final handoff handoff-lef-selftest

HANDOFF_THREADS ?= 4
HANDOFF_RESULTS = build/flow/results/ihp-sg13g2/colyton_cpe/$(VARIANT)
HANDOFF_REPORTS = build/flow/reports/ihp-sg13g2/colyton_cpe/$(VARIANT)
HANDOFF_OBJECTS = build/flow/objects/ihp-sg13g2/colyton_cpe/$(VARIANT)
HANDOFF_VARS = $(HANDOFF_OBJECTS)/flow_vars.tcl
HANDOFF_DIR = build/handoff/$(VARIANT)
HANDOFF_WORK = build/handoff/work/$(VARIANT)
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_SPEF = $(foreach corner,slow typ fast,$(HANDOFF_DIR)/colyton_cpe_$(corner).spef)
HANDOFF_SUMMARY = $(HANDOFF_REPORTS)/timing_summary.txt
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_LIBRARY_CORNERS = slow_aged slow typ fast

# The flow's settings name no typical libraries, and the kit names them as the slow ones.
HANDOFF_TYP_LIBS = $(subst slow_1p08V_125C,typ_1p20V_25C,$(shell sed -n 's/^set env(SLOW_LIB_FILES) {\(.*\)}$$/\1/p' $(HANDOFF_VARS) 2>/dev/null))
handoff report-final handoff-lef-selftest: export TYP_LIB_FILES = $(HANDOFF_TYP_LIBS)
HANDOFF_TCL = FLOW_VARS=$(HANDOFF_VARS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
              openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# The settings of a copied variant can still name the folders of the variant they came from.
handoff-settings:
	@grep -q '^set env(RESULTS_DIR) {.*/$(VARIANT)}' $(HANDOFF_VARS) && \
	    grep -q '^set env(REPORTS_DIR) {.*/$(VARIANT)}' $(HANDOFF_VARS) || \
	    { echo "$(HANDOFF_VARS) names the folders of another variant"; exit 1; }
	@for library in $(HANDOFF_TYP_LIBS); do [ -f $$library ] || { echo "no typical library $$library"; exit 1; }; done

$(HANDOFF_SPEF) &: $(HANDOFF_ODB) scripts/handoff_extract.tcl scripts/handoff_routed.tcl | handoff-settings
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_TCL) scripts/handoff_extract.tcl

# Timing summaries
$(HANDOFF_SUMMARY): $(HANDOFF_SPEF) flow/report_final.tcl scripts/handoff_routed.tcl constraints/func.sdc \
                    constraints/shift.sdc build/flow/longlife/longlife.sdc | handoff-settings
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	    TIMING_CORNER=$$corner TIMING_MODE=$$mode FINAL_SPEF=$(HANDOFF_DIR)/colyton_cpe_$$corner.spef \
	        $(HANDOFF_TCL) flow/report_final.tcl || exit 1; \
	done; done
	cat $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REPORTS)/final_$(corner)_$(mode).txt)) > $@

report-final: $(HANDOFF_SUMMARY)
	cat $(HANDOFF_SUMMARY)

# Views
# The long-life set-up is generated again with its log, and must come out as the flow's copy. The
# clock check runs here for its figures, which it prints only, and fails the hand-off only when it
# stops short of its last item. The sign-off run's power and IR drop are copied by the manifest.
handoff: $(HANDOFF_SUMMARY) | handoff-settings
	$(HANDOFF_TCL) scripts/handoff_layout.tcl
	$(HANDOFF_TCL) scripts/handoff_lef_check.tcl > $(HANDOFF_DIR)/lef_check.txt || \
	    { cat $(HANDOFF_DIR)/lef_check.txt; exit 1; }
	for corner in $(HANDOFF_LIBRARY_CORNERS); do for mode in $(HANDOFF_MODES); do \
	    TIMING_CORNER=$$corner TIMING_MODE=$$mode $(HANDOFF_TCL) scripts/handoff_liberty.tcl || exit 1; \
	done; done
	for mode in $(HANDOFF_MODES); do TIMING_MODE=$$mode $(HANDOFF_TCL) scripts/handoff_sdc.tcl || exit 1; done
	tclsh scripts/longlife.tcl $(HANDOFF_DIR) > $(HANDOFF_DIR)/longlife.log
	cmp $(HANDOFF_DIR)/longlife.sdc build/flow/longlife/longlife.sdc
	cmp $(HANDOFF_DIR)/clock_ndr.tcl build/flow/longlife/clock_ndr.tcl
	mkdir -p $(CLOCK_OUT)
	for mode in $(HANDOFF_MODES); do \
	    CHECK_MODE=$$mode $(CLOCK_TCL) scripts/check_clock.tcl > $(HANDOFF_DIR)/clock_$$mode.txt 2>&1; \
	    grep -q "^[A-Z]* slew $$mode fast:" $(HANDOFF_DIR)/clock_$$mode.txt || \
	        { echo "handoff: the clock check stopped in $$mode mode, see $(HANDOFF_DIR)/clock_$$mode.txt"; exit 1; }; \
	done
	cp $(CLOCK_OUT)/clock_trunk.txt $(HANDOFF_SUMMARY) $(HANDOFF_DIR)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/colyton_cpe.gds
	tclsh scripts/handoff_manifest.tcl $(HANDOFF_DIR) $(HANDOFF_ODB) $(HANDOFF_OBJECTS)/stamps $(SIGNOFF_OUT)

# Each planted fault must fail the abstract check on its own items.
HANDOFF_LEF_FAULTS = keepout_obs:keepout.open,obstructions full_outline:keepout.open,obstructions \
                     pin_moved:pins.built,pins.sides topmetal2:topmetal2 keepout_cell:keepout.layout
handoff-lef-selftest: | handoff-settings
	@mkdir -p $(HANDOFF_WORK); \
	for entry in $(HANDOFF_LEF_FAULTS); do fault=$${entry%%:*}; \
	    log=$(HANDOFF_WORK)/lef_check_$$fault.log; \
	    if HANDOFF_LEF_FAULT=$$fault $(HANDOFF_TCL) scripts/handoff_lef_check.tcl > $$log 2>&1; then \
	        echo "handoff-lef-selftest: the check passed with the fault $$fault"; exit 1; fi; \
	    grep -q "^FAULT $$fault" $$log || { echo "handoff-lef-selftest: the fault $$fault was not planted, see $$log"; exit 1; }; \
	    for item in $$(echo $${entry#*:} | tr , ' '); do \
	        grep -q "^FAIL $$item:" $$log || { echo "handoff-lef-selftest: the fault $$fault did not fail $$item, see $$log"; exit 1; }; \
	        echo "handoff-lef-selftest: $$fault caught by $$(grep -m1 -A1 "^FAIL $$item:" $$log | tr -s ' ' | tr '\n' ' ')"; \
	    done; \
	done
