# Colyton-CPE build

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Flow: long-life set-up, synthesis, floorplan and placement

NUM_CORES = 8
FLOW_VARIANT ?= base
FLOW_DIR = build/flow
RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/colyton_cpe/$(FLOW_VARIANT)
OBJECTS = $(FLOW_DIR)/objects/ihp-sg13g2/colyton_cpe/$(FLOW_VARIANT)
STAMPS = $(OBJECTS)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_DIR) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
FLOW_TCL = FLOW_VARS=$(OBJECTS)/flow_vars.tcl openroad -no_init -no_splash -threads $(NUM_CORES) -exit
PLACED = $(RESULTS)/3_place.odb
MODE_SDCS = flow/flow.sdc constraints/func.sdc constraints/shift.sdc

.PHONY: longlife synth floorplan global-place place check-floorplan check-floorplan-selftest early FORCE

FORCE:

longlife:
	tclsh scripts/longlife.tcl $(FLOW_DIR)/longlife

# Steps and their inputs
# A step reruns when the content of its inputs changes, and never for their dates alone. Its
# inputs are the files that its ORFS variables name, the project files listed with it, and every
# project file that those source. A flow stage also reruns when its database is missing.
STEPS = synth synth-report floorplan global-place global-place-check place place-report cts route \
        final final-picture

synth_VARIABLES = VERILOG_FILES SDC_FILE PRE_SYNTH_TCL POST_SYNTH_TCL
synth_FILES = flow/config.mk
synth_RESULT = 1_synth.odb

synth-report_BEFORE = synth
synth-report_FILES = flow/report_synth.tcl

floorplan_BEFORE = synth
floorplan_VARIABLES = LAYER_PARASITICS_FILE PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL MAKE_TRACKS FASTROUTE_TCL FOOTPRINT_TCL \
                      IO_CONSTRAINTS MACRO_PLACEMENT_TCL PRE_MACRO_PLACE_TCL POST_MACRO_PLACE_TCL \
                      TAPCELL_TCL PRE_TAPCELL_TCL POST_TAPCELL_TCL PRE_PDN_TCL PDN_TCL POST_PDN_TCL
floorplan_FILES = flow/config.mk
floorplan_RESULT = 2_floorplan.odb

global-place_BEFORE = floorplan
global-place_VARIABLES = LAYER_PARASITICS_FILE PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL PRE_IO_PLACEMENT_TCL \
                         POST_IO_PLACEMENT_TCL PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL
global-place_FILES = flow/config.mk
global-place_RESULT = 3_3_place_gp.odb

global-place-check_BEFORE = global-place
global-place-check_FILES = flow/check_flow.tcl $(MODE_SDCS)

place_BEFORE = global-place
place_VARIABLES = LAYER_PARASITICS_FILE PRE_RESIZE_TCL POST_RESIZE_TCL PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL
place_FILES = flow/config.mk
place_RESULT = 3_place.odb

place-report_BEFORE = place
place-report_FILES = flow/report_place.tcl flow/layout_image.py

cts_BEFORE = place
cts_VARIABLES = LAYER_PARASITICS_FILE PRE_CTS_TCL POST_CTS_TCL CLOCK_NDR_TCL PROJECT_SDC
cts_FILES = flow/config.mk
cts_RESULT = 4_cts.odb

route_BEFORE = cts
route_VARIABLES = LAYER_PARASITICS_FILE FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL PRE_DETAIL_ROUTE_TCL \
                  POST_DETAIL_ROUTE_TCL PRE_FILLCELL_TCL POST_FILLCELL_TCL
route_FILES = flow/config.mk flow/route_clock_first.tcl
route_RESULT = 5_route.odb

final_BEFORE = route
final_VARIABLES = LAYER_PARASITICS_FILE PRE_DENSITY_FILL_TCL POST_DENSITY_FILL_TCL PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL
final_FILES = flow/config.mk
final_RESULT = 6_final.odb

final-picture_BEFORE = final
final-picture_FILES = flow/routed_image.py

# Settings as ORFS resolves them
# FLOW_VARS are the settings that the project's own flow scripts read. Both files are rewritten
# only when their content changes.
FLOW_VARS = RESULTS_DIR REPORTS_DIR LOG_DIR PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES MIN_ROUTING_LAYER \
            MAX_ROUTING_LAYER PLACE_DENSITY CORE_AREA DIE_AREA TECH_LEF SC_LEF ADDITIONAL_LEFS PROJECT_DIR \
            LAYER_PARASITICS_FILE
replace_changed = if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
empty =
bar = \|

$(STAMPS)/variables: FORCE
	@mkdir -p $(STAMPS)
	@$(ORFS) $(addprefix print-,$(sort $(FLOW_VARS) $(foreach step,$(STEPS),$($(step)_VARIABLES)))) \
	    | grep '^[A-Z_0-9]*: ' > $@.new
	@$(call replace_changed,$@)

$(OBJECTS)/flow_vars.tcl: $(STAMPS)/variables
	@sed -n 's/^\($(subst $(empty) $(empty),$(bar),$(FLOW_VARS))\): \(.*\)$$/set env(\1) {\2}/p' $< > $@.new
	@$(call replace_changed,$@)

# Input sums
# <step>.sum lists every input with its sha256 and is rewritten only when that list changes, so
# make sees a new date there and nowhere else. <step>.done follows its own sum and the step
# before it. A source line is followed where it names its file relative to the project, through
# $::env(PROJECT_DIR) or through another ORFS variable. Files outside the project are left out.
define step_rules
$(STAMPS)/$(1).sum: $(STAMPS)/variables FORCE | longlife
	@value() { sed -n "s/^$$$$1: //p" $(STAMPS)/variables; }; \
	todo="$(addprefix $(CURDIR)/,$($(1)_FILES))"; \
	for name in $($(1)_VARIABLES); do todo="$$$$todo $$$$(value $$$$name)"; done; \
	inputs=" "; \
	while [ -n "$$$${todo# }" ]; do \
	    next=""; \
	    for file in $$$$todo; do \
	        case "$$$$inputs" in *" $$$$file "*) continue;; esac; \
	        case $$$$file in $(CURDIR)/*) ;; *) continue;; esac; \
	        inputs="$$$$inputs$$$$file "; \
	        [ -f $$$$file ] || continue; \
	        for ref in $$$$(sed -n 's/^[[:space:]]*source[[:space:]][[:space:]]*\([^[:space:];]*\).*/\1/p' $$$$file); do \
	            case $$$$ref in \
	                '$$$$::env('*) name=$$$${ref#*(}; ref=$$$$(value $$$${name%%)*})$$$${ref#*)};; \
	                /*) ;; \
	                *) ref=$(CURDIR)/$$$$ref;; \
	            esac; \
	            next="$$$$next $$$$ref"; \
	        done; \
	    done; \
	    todo="$$$$next"; \
	done; \
	for file in $$$$(printf '%s\n' $$$$inputs | sort); do \
	    if [ -f $$$$file ]; then sha256sum $$$$file; else echo "missing  $$$$file"; fi; \
	done | sed 's|  $(CURDIR)/|  |' > $$@.new; \
	if [ -f $$@ ] && ! cmp -s $$@.new $$@; then \
	    echo "$(1): changed $$$$(diff $$@ $$@.new | sed -n 's/^> [^ ]*  //p' | tr '\n' ' ')"; fi; \
	$(if $($(1)_RESULT),if [ ! -f $(RESULTS)/$($(1)_RESULT) ]; then rm -f $(STAMPS)/$(1).done $(STAMPS)/$(1).adopt; \
	elif [ ! -f $$@ ]; then touch $(STAMPS)/$(1).adopt; fi;) \
	$$(call replace_changed,$$@)

$(STAMPS)/$(1).done: $(if $($(1)_BEFORE),$(STAMPS)/$($(1)_BEFORE).done) $(STAMPS)/$(1).sum | $(OBJECTS)/flow_vars.tcl
endef
$(foreach step,$(STEPS),$(eval $(call step_rules,$(step))))

# A stage clears its own results and all later ones. ORFS is told that the earlier results are
# up to date, because it would rebuild them for the dates of their inputs. A stage whose results
# came before the sums (<step>.adopt) takes them as built from the present inputs. Under make -n
# only the lines that call ORFS run, and ORFS runs dry too.
ORFS_AFTER = $(ORFS) $$(for file in $(CURDIR)/$(RESULTS)/*; do [ -f $$file ] && printf -- '-o %s ' $$file; done)
clear_stage = if [ -f $(STAMPS)/$(1).adopt ]; then \
                  echo "$(1): results from before the sums taken as built from the present inputs"; \
              else echo "$(1): ORFS"; rm -f $(addprefix $(RESULTS)/,$(2)); fi
orfs_stage = [ -f $(STAMPS)/$(1).adopt ] || $(ORFS_AFTER) $(2)

$(STAMPS)/synth.done:
	@$(call clear_stage,synth,1_* 2_* 3_* 4_* 5_* 6_* clock_period.txt mem*.json route.guide)
	@$(call orfs_stage,synth,synth)
	rm -f $(STAMPS)/synth.adopt
	touch $@

$(STAMPS)/synth-report.done:
	$(FLOW_TCL) flow/report_synth.tcl
	touch $@

$(STAMPS)/floorplan.done:
	@$(call clear_stage,floorplan,2_* 3_* 4_* 5_* 6_* route.guide)
	@$(call orfs_stage,floorplan,floorplan)
	rm -f $(STAMPS)/floorplan.adopt
	touch $@

$(STAMPS)/global-place.done:
	@$(call clear_stage,global-place,3_* 4_* 5_* 6_* route.guide)
	@$(call orfs_stage,global-place,$(CURDIR)/$(RESULTS)/3_3_place_gp.odb)
	rm -f $(STAMPS)/global-place.adopt
	touch $@

$(STAMPS)/global-place-check.done:
	for sdc in $(MODE_SDCS); do CHECK_SDC=$$sdc CHECK_LAYOUT=$$([ $$sdc = flow/flow.sdc ] && echo 1 || echo 0) \
	    $(FLOW_TCL) flow/check_flow.tcl || exit 1; done
	touch $@

$(STAMPS)/place.done:
	@$(call clear_stage,place,3_4_* 3_5_* 3_place* 4_* 5_* 6_* route.guide)
	@$(call orfs_stage,place,place)
	rm -f $(STAMPS)/place.adopt
	touch $@

$(STAMPS)/place-report.done:
	PICTURE=$(FLOW_DIR)/colyton_cpe_place.png $(FLOW_TCL) flow/report_place.tcl
	touch $@

synth: $(STAMPS)/synth.done $(STAMPS)/synth-report.done
floorplan: synth $(STAMPS)/floorplan.done
global-place: floorplan $(STAMPS)/global-place.done $(STAMPS)/global-place-check.done
place: global-place $(STAMPS)/place.done $(STAMPS)/place-report.done

# Clock tree, routing, fill and GDS
.PHONY: cts route final routed-picture

$(STAMPS)/cts.done:
	@$(call clear_stage,cts,4_* 5_* 6_* route.guide)
	@$(call orfs_stage,cts,cts)
	rm -f $(STAMPS)/cts.adopt
	touch $@

# Global routing, then the clock trunks alone (flow/route_clock_first.tcl writes them into the
# global route database), then detailed routing of every other net and fill.
$(STAMPS)/route.done:
	@$(call clear_stage,route,5_* 6_* route.guide)
	@$(call orfs_stage,route,$(CURDIR)/$(RESULTS)/5_1_grt.odb)
	@[ -f $(STAMPS)/route.adopt ] || { { $(FLOW_TCL) flow/route_clock_first.tcl 2>&1; echo $$? > $(OBJECTS)/clock_first.status; } \
	    | tee $(FLOW_DIR)/logs/ihp-sg13g2/colyton_cpe/$(FLOW_VARIANT)/5_1_clock.log; \
	    [ "$$(cat $(OBJECTS)/clock_first.status)" = 0 ]; }
	@$(call orfs_stage,route,route)
	rm -f $(STAMPS)/route.adopt
	touch $@

$(STAMPS)/final.done:
	@$(call clear_stage,final,6_*)
	@$(call orfs_stage,final,finish)
	rm -f $(STAMPS)/final.adopt
	touch $@

$(STAMPS)/final-picture.done:
	$(MAKE) --no-print-directory routed-picture
	touch $@

cts: place $(STAMPS)/cts.done
route: cts $(STAMPS)/route.done
final: route $(STAMPS)/final.done $(STAMPS)/final-picture.done

routed-picture:
	klayout -zz -rd gds=$(RESULTS)/6_final.gds -rd layers=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	    -rd out=$(FLOW_DIR)/colyton_cpe_routed.png -rd width=1400 -rd height=1000 -r flow/routed_image.py

# The newest placed database: after detailed placement, or after global placement alone (CI)
CHECK_ODB = $(shell if [ $(RESULTS)/3_place.odb -nt $(RESULTS)/3_3_place_gp.odb ]; then echo $(RESULTS)/3_place.odb; \
                    else echo $(RESULTS)/3_3_place_gp.odb; fi)

check-floorplan:
	CHECK_ODB=$(CHECK_ODB) $(FLOW_TCL) scripts/check_floorplan.tcl

# Each planted fault must make the check fail on its own item.
SELFTEST_FAULTS = keepout_cell:keep-out macro_orient:pins.face pin_side:pin.sides chain_break:chains \
                  west_density:west.column utilization:utilization rail_floating:followpin.rails
check-floorplan-selftest:
	@for entry in $(SELFTEST_FAULTS); do fault=$${entry%%:*}; item=$${entry#*:}; \
	    log=$(OBJECTS)/check_floorplan_$$fault.log; \
	    if CHECK_ODB=$(CHECK_ODB) CHECK_FAULT=$$fault $(FLOW_TCL) scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "check-floorplan-selftest: the check passed with the fault $$fault"; exit 1; fi; \
	    if ! grep -q "^FAIL: .*$$item" $$log || grep -q "^Error" $$log; then \
	        echo "check-floorplan-selftest: the fault $$fault did not fail its item ($$item)"; exit 1; fi; \
	    echo "check-floorplan-selftest: $$fault caught: $$(grep -m1 "^FAIL: .*$$item" $$log)"; \
	done

early: longlife
	signoff run signoff/colyton_cpe.toml --early $(PLACED)

# Bench and model

SIGNOFF_CONFIG = signoff/colyton_cpe.toml

.PHONY: model-selftest cases cases-check model bench mutants ci

model-selftest:
	python3 model/cpe_model.py --selftest
	if python3 model/cpe_model.py --selftest --wrong > build/model_selftest_wrong.log 2>&1; then \
	    echo "model selftest passed with a wrong expectation"; exit 1; fi
	grep "^MISMATCH worked example hit" build/model_selftest_wrong.log

cases:
	python3 model/cpe_model.py --cases tests/cases

# The committed case files must be what the model writes now
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/cpe_model.py --cases build/cases > /dev/null
	diff -r -x '*.rst' tests/cases build/cases

model:
	mkdir -p build/model
	bash model/murphi/run.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/mutants

# Cells and area by unit, and what each stage of the flow added (the specification's Sizes tables)
.PHONY: unit-sizes
unit-sizes:
	scripts/unit_sizes.sh $(RESULTS)

-include mk/checks.mk
-include mk/clock.mk
-include mk/handoff.mk
-include mk/slots.mk
-include mk/eco.mk

# Continuous integration: functional checks, the flow through detailed placement and its own checks.
# The floorplan check reads the legal placement, since global placement stops at 20% overflow and
# leaves a few repair buffers in the keep-out until detailed placement moves them.
ci: model-selftest cases-check xcheck xcheck-selftest mutants place check-floorplan check-floorplan-selftest early-gp scan-shift

early-gp:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

# Sign-off
# The whole flow to GDS, the ECO stage on its routed database, the project's own checks of the
# ECO's layout, and every check of the sign-off command on it. Each one runs even when an earlier
# one fails, and the target fails at the end. The own checks run in the background beside the
# sign-off command, which is mostly its DRC deck (about 2.5 hours), and their output follows it.
# The hand-off views come last, so that they carry the sign-off run's power and IR drop, and the
# abstract check's self-test follows them, since it plants its faults in the abstract that the
# hand-off writes.
SIGNOFF_OWN = check-clock check-clock-selftest check-topmetal2 check-topmetal2-selftest check-antenna check-antenna-selftest \
              xcheck xcheck-selftest scan-shift-final
SIGNOFF_OUT = build/signoff/colyton_cpe
SIGNOFF_VARIANT = $(ECO_VARIANT)
SIGNOFF_OWN_LOG = build/signoff-own.log

.PHONY: signoff scan-shift-final

scan-shift-final:
	python3 scripts/scan_shift.py --odb build/flow/results/ihp-sg13g2/colyton_cpe/$(VARIANT)/6_final.odb

signoff: final
	@failed=""; \
	echo "make signoff: eco"; \
	$(MAKE) --no-print-directory eco || failed="$$failed eco"; \
	rm -f $(SIGNOFF_OWN_LOG) $(SIGNOFF_OWN_LOG).failed; \
	{ own_failed=""; \
	  for target in $(SIGNOFF_OWN); do \
	      echo "make signoff: $$target"; \
	      $(MAKE) --no-print-directory $$target VARIANT=$(SIGNOFF_VARIANT) || own_failed="$$own_failed $$target"; \
	  done; \
	  echo "$$own_failed" > $(SIGNOFF_OWN_LOG).failed; } > $(SIGNOFF_OWN_LOG) 2>&1 & \
	own_pid=$$!; \
	echo "make signoff: signoff, with the own checks in the background ($(SIGNOFF_OWN_LOG))"; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) --record --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	wait $$own_pid; \
	cat $(SIGNOFF_OWN_LOG); \
	if [ ! -f $(SIGNOFF_OWN_LOG).failed ]; then failed="$$failed own-checks"; \
	elif [ -n "$$(tr -d ' \n' < $(SIGNOFF_OWN_LOG).failed)" ]; then failed="$$failed$$(cat $(SIGNOFF_OWN_LOG).failed)"; fi; \
	for target in handoff handoff-lef-selftest; do \
	    echo "make signoff: $$target"; \
	    $(MAKE) --no-print-directory $$target VARIANT=$(SIGNOFF_VARIANT) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every own check passed and signoff gave no failure outside signoff/pending"
