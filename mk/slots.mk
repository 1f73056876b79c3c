# Bench runs over the accepted range of SLOTS

# The bench cannot override parameters, so each value gets its own copy of the project with the
# default of SLOTS changed in the top level and in the bench, whose scoreboard needs the slot count.
# Each copy is checked by its own signoff run, and the slots run must report exactly SLOTS held
# slots, which shows that the copy took the new value.
SLOTS_VALUES ?= 12 16 32
SLOTS_DIR ?= build/slots
SLOTS_ROOT = $(abspath $(SLOTS_DIR))

.PHONY: bench-slots

bench-slots:
	@failed=""; \
	for slots in $(SLOTS_VALUES); do \
	    root=$(SLOTS_ROOT)/SLOTS_$$slots; \
	    rm -rf $$root; mkdir -p $$root/signoff; \
	    cp -r rtl tb tests model doc flow constraints design.json $$root/; \
	    cp signoff/colyton_cpe.toml signoff/colyton_cpe.limits.toml $$root/signoff/; \
	    sed -i "s/parameter int SLOTS = [0-9]*$$/parameter int SLOTS = $$slots/" $$root/rtl/colyton_cpe.sv; \
	    sed -i "s/parameter int SLOTS = [0-9]*;$$/parameter int SLOTS = $$slots;/" $$root/tb/colyton_cpe_tb.sv; \
	    if ! grep -q "parameter int SLOTS = $$slots$$" $$root/rtl/colyton_cpe.sv; then \
	        echo "bench-slots: SLOTS = $$slots was not set in the copy of rtl/colyton_cpe.sv"; exit 1; fi; \
	    if ! grep -q "parameter int SLOTS = $$slots;$$" $$root/tb/colyton_cpe_tb.sv; then \
	        echo "bench-slots: SLOTS = $$slots was not set in the copy of tb/colyton_cpe_tb.sv"; exit 1; fi; \
	    echo "bench-slots: SLOTS = $$slots in $$root"; \
	    (cd $$root && signoff run signoff/colyton_cpe.toml --only design,bench -j 4 --out $$root/out) \
	        > $$root/signoff.log 2>&1; \
	    grep "^PASS\|^FAIL\|^figures" $$root/signoff.log; \
	    for log in $$root/out/bench/run.*.log; do \
	        run=$$(basename $$log .log); run=$${run#run.}; \
	        verdict=$$(grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log && echo pass || echo FAIL); \
	        latency=$$(sed -n 's/^FIGURE marker_to_hit_cycles //p' $$log); \
	        misses=$$(sed -n 's/^FIGURE latency_misses //p' $$log); \
	        rate=$$(sed -n 's/^FIGURE \(stream\|independent\)_words_per_cycle /&/p' $$log | sed 's/^FIGURE //'); \
	        printf "  %-22s %-4s marker_to_hit_cycles %-4s latency_misses %-3s %s\n" "$$run" "$$verdict" "$$latency" \
	            "$$misses" "$$rate"; \
	        if [ $$verdict != pass ]; then failed="$$failed SLOTS_$$slots:$$run"; fi; \
	    done; \
	    held=$$(sed -n 's/.*lane 3 returned with tag .* over \([0-9]*\) held slots.*/\1/p' $$root/out/bench/run.test=slots.log); \
	    if [ "$$held" != "$$slots" ]; then \
	        echo "bench-slots: the slots run saw '$$held' held slots with SLOTS = $$slots"; failed="$$failed SLOTS_$$slots:held"; fi; \
	    if ! grep -q "^PASS  bench" $$root/signoff.log; then failed="$$failed SLOTS_$$slots:signoff"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-slots: failed:$$failed"; exit 1; fi; \
	echo "bench-slots: every run passed at SLOTS = $(SLOTS_VALUES)"
