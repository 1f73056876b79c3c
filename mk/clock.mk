# Own checks on a finished layout: clock tree targets and TopMetal2

.PHONY: check-clock check-clock-selftest check-topmetal2 check-topmetal2-selftest

# Routed variant that these checks and the hand-off read
VARIANT ?= $(or $(FLOW_VARIANT),base)
CHECK_RESULTS = build/flow/results/ihp-sg13g2/colyton_cpe/$(VARIANT)
CHECK_DATABASE ?= $(CHECK_RESULTS)/6_final.odb
CHECK_GDS ?= $(CHECK_RESULTS)/6_final.gds
CLOCK_OUT = build/clockcheck/$(VARIANT)
CLOCK_TCL = FLOW_VARS=build/flow/objects/ihp-sg13g2/colyton_cpe/$(VARIANT)/flow_vars.tcl \
            CHECK_ODB=$(CHECK_DATABASE) CHECK_OUT=$(CLOCK_OUT) openroad -no_init -no_splash -threads 4 -exit

# Insertion delay, skew and the trunk report in func mode, and clock slew in both modes
check-clock:
	@mkdir -p $(CLOCK_OUT); status=0; \
	for mode in func shift; do CHECK_MODE=$$mode $(CLOCK_TCL) scripts/check_clock.tcl || status=1; done; \
	exit $$status

# Each planted fault must fail the check on its own item, naming the object it altered: an SRAM
# clock pin behind three delay cells, the busiest core_clk trunk buffer made the weakest one, a
# long trunk net rerouted on Metal3 and at the default width on Metal4, a new wire 0.3 um from a
# wide trunk segment, and an SRAM moved to 0.3 um from one. A fault run writes its trunk report to selftest_<fault>_trunk.txt, and the
# real run's clock_trunk.txt must come out unchanged.
CLOCK_FAULTS = sram_delay:insertion.core_clk.slow,skew.core_clk.slow slew_buffer:slew.func.slow \
               trunk_wire:trunk.layers,trunk.width trunk_spacing:trunk.spacing trunk_macro:trunk.spacing
check-clock-selftest:
	@mkdir -p $(CLOCK_OUT); real=$(CLOCK_OUT)/clock_trunk.txt; \
	before=$$(sha256sum $$real 2>/dev/null | cut -d' ' -f1); \
	for entry in $(CLOCK_FAULTS); do fault=$${entry%%:*}; log=$(CLOCK_OUT)/selftest_$$fault.log; \
	    report=$(CLOCK_OUT)/selftest_$${fault}_trunk.txt; rm -f $$report; \
	    if CHECK_FAULT=$$fault $(CLOCK_TCL) scripts/check_clock.tcl > $$log 2>&1; then \
	        echo "check-clock-selftest: the check passed with the fault $$fault"; exit 1; fi; \
	    if grep -q "^Error\|^\[ERROR\|^FAIL fault" $$log; then \
	        echo "check-clock-selftest: the fault $$fault stopped the check, see $$log"; exit 1; fi; \
	    if [ ! -s $$report ]; then \
	        echo "check-clock-selftest: the fault $$fault wrote no trunk report $$report"; exit 1; fi; \
	    target=$$(sed -n 's/^FAULT [a-z_]* \([^:]*\):.*/\1/p' $$log); \
	    for item in $$(echo $${entry#*:} | tr , ' '); do item=$$(echo $$item | tr . ' '); \
	        found=$$(awk -v head="FAIL $$item:" 'index($$0, head) == 1 { keep = 1; print; next } keep && /^  / { print; next } { keep = 0 }' $$log); \
	        if [ -z "$$target" ] || ! echo "$$found" | grep -qF "$$target"; then \
	            echo "check-clock-selftest: the fault $$fault did not fail $$item at $$target"; exit 1; fi; \
	        case "$$item" in trunk*) if ! grep -qF "$$(echo "$$found" | head -1)" $$report; then \
	            echo "check-clock-selftest: $$report lacks the failure of $$item"; exit 1; fi;; esac; \
	        echo "check-clock-selftest: $$fault caught by $$item: $$(echo "$$found" | grep -m1 -F "$$target" | sed 's/^ *//')"; \
	    done; \
	done; \
	after=$$(sha256sum $$real 2>/dev/null | cut -d' ' -f1); \
	if [ "$$before" != "$$after" ]; then \
	    echo "check-clock-selftest: the fault runs changed $$real"; exit 1; fi

PYTHON_EXE ?= python3

check-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(CHECK_GDS)

# The fault layout holds two pairs of lines that break TM2.bR and three that keep it. Exactly the
# two planted pairs must be found, and the shape count must fail.
check-topmetal2-selftest:
	@mkdir -p build/clockcheck; log=build/clockcheck/topmetal2_selftest.log; \
	if $(PYTHON_EXE) scripts/check_topmetal2.py build/clockcheck/topmetal2_fault.gds --write-fault > $$log 2>&1; then \
	    echo "check-topmetal2-selftest: the check passed on the fault layout"; exit 1; fi; \
	if grep -q "^FAIL TopMetal2 shapes: 10 " $$log && grep -q "^FAIL TM2.bR: .* 2 of them over" $$log \
	    && grep -qF "4.000 um between (0.000, 6.000) and (60.000, 10.000)" $$log \
	    && grep -qF "4.000 um between (400.000, 6.000) and (460.000, 10.000)" $$log; then \
	    echo "check-topmetal2-selftest: both planted pairs and the shapes caught"; \
	else \
	    echo "check-topmetal2-selftest: FAILED, see $$log"; cat $$log; exit 1; \
	fi
