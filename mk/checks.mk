# Own checks: four-state reset check and scan shift simulation

.PHONY: xcheck xcheck-selftest scan-shift scan-shift-selftest

xcheck:
	bash scripts/xcheck.sh

# The bad copy must fail on an X at the stream ready outputs.
xcheck-selftest:
	@status=0; bash scripts/xcheck.sh --bad || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^XCHECK X on clu0_ready" build/checks/xcheck_bad/xcheck.log; then \
	  echo "xcheck-selftest: passed, the check failed on the bad copy"; \
	else \
	  echo "xcheck-selftest: FAILED, exit status $$status and no X on clu0_ready from the bad copy"; exit 1; \
	fi

# Scan chains of the placed database of FLOW_VARIANT
SCAN_SHIFT_ARGS ?= --variant $(or $(FLOW_VARIANT),base)

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_SHIFT_ARGS)

# Each bad copy must fail on its own fault: a cut chain, a ring flop in a core chain, and a
# falling-edge flop in the middle of a chain.
scan-shift-selftest:
	python3 scripts/scan_shift.py $(SCAN_SHIFT_ARGS) --selftest

# Antenna ratios in the GDS of VARIANT, with the SRAMs' own wire and gates
# The kit's deck takes a net as protected when any diode or driver lies on it. Its copy here counts
# one at each metal step only where the metal up to that step joins it to the gate, since a driver
# joined by a higher layer does not protect the layers below. The copy is written at run time from
# the kit's deck, and each of its three changes must take. The sign-off command's notes on closing
# (section ihp-sg13g2), which give the copy, let a ratio up to 220 stand against the limit of 200;
# every gate over 200 is still listed.
.PHONY: check-antenna check-antenna-selftest

ANTENNA_OUT = build/antenna/$(VARIANT)
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
ANTENNA_STAND = 220

check-antenna:
	@mkdir -p $(ANTENNA_OUT); rm -f $(ANTENNA_OUT)/antenna.lyrdb
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	@for change in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
	    "script_dir = '$(ANTENNA_DECKS)'"; do \
	    grep -qF "$$change" $(ANTENNA_OUT)/strict.drc || { echo "check-antenna: the deck copy lacks: $$change"; exit 1; }; done
	@[ -f $(CHECK_GDS) ] || { echo "check-antenna: $(CHECK_GDS) is missing"; exit 1; }
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(CURDIR)/$(CHECK_GDS) -rd topcell=colyton_cpe \
	    -rd report=$(CURDIR)/$(ANTENNA_OUT)/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_OUT)/klayout.log 2>&1 \
	    || { echo "check-antenna: klayout stopped, see $(ANTENNA_OUT)/klayout.log"; exit 1; }
	python3 scripts/check_antenna.py $(ANTENNA_OUT)/antenna.lyrdb --stand $(ANTENNA_STAND)

# The same check on a copy of the layout without its antenna diodes must fail on a metal step.
check-antenna-selftest:
	@mkdir -p build/antenna/$(VARIANT)_fault
	$(PYTHON_EXE) scripts/check_antenna.py build/antenna/$(VARIANT)_fault/fault.gds --write-fault $(CHECK_GDS) colyton_cpe
	@log=build/antenna/$(VARIANT)_fault/check.log; \
	if $(MAKE) --no-print-directory check-antenna VARIANT=$(VARIANT)_fault CHECK_GDS=build/antenna/$(VARIANT)_fault/fault.gds \
	    > $$log 2>&1; then echo "check-antenna-selftest: the check passed on the layout without diodes"; exit 1; fi; \
	if grep -q "^FAIL Ant.b_" $$log; then echo "check-antenna-selftest: caught, $$(grep -m1 '^FAIL Ant.b_' $$log)"; \
	else echo "check-antenna-selftest: FAILED, no metal step failed, see $$log"; cat $$log; exit 1; fi
