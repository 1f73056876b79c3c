# ECO on a routed variant: repair on the extracted block, route again, GDS

.PHONY: eco

ECO_FROM ?= $(FLOW_VARIANT)
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_THREADS ?= $(NUM_CORES)
ECO_SOURCE = $(FLOW_DIR)/results/ihp-sg13g2/colyton_cpe/$(ECO_FROM)
ECO_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/colyton_cpe/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/colyton_cpe/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_DIR)/logs/ihp-sg13g2/colyton_cpe/$(ECO_VARIANT)
ECO_OBJECTS = $(FLOW_DIR)/objects/ihp-sg13g2/colyton_cpe/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(CURDIR)/$(FLOW_DIR) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)
ECO_INPUTS = $(ECO_SOURCE)/6_1_fill.odb $(ECO_SOURCE)/6_final.spef $(ECO_SOURCE)/6_final.sdc \
             $(ECO_SOURCE)/1_2_yosys.v flow/eco.tcl flow/clock_wires.tcl flow/routing_resources.tcl flow/macro_diodes.tcl \
             constraints/func.sdc \
             $(FLOW_DIR)/longlife/longlife.sdc mk/eco.mk

# The ECO reads the source's database as the router left it (6_1_fill.odb), before the final
# report's extraction writes the wires back in its own order (see flow/eco.tcl).
# Like the flow's steps, the ECO reruns on the content of its inputs. Its sum also holds the
# source variant's name, and a missing result clears its stamp.
$(ECO_OBJECTS)/eco.sum: FORCE
	@mkdir -p $(ECO_OBJECTS)
	@{ echo "from $(ECO_FROM)"; sha256sum $(ECO_INPUTS); } > $@.new
	@[ -f $(ECO_RESULTS)/6_final.gds ] || rm -f $(ECO_OBJECTS)/eco.done
	@$(call replace_changed,$@)

# The source variant's SDC goes with the new database, since the ECO leaves the clock tree and
# the ports alone. ORFS's own final report then writes 6_final.odb and the DEF for the GDS.
$(ECO_OBJECTS)/eco.done: $(ECO_OBJECTS)/eco.sum
	rm -f $(ECO_RESULTS)/6_* $(ECO_REPORTS)/eco.txt $@
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_VARIANT=$(ECO_VARIANT) \
	    $(ECO_OBJECTS)/flow_vars.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_OBJECTS)/eco
	settings=$$($(ECO_ORFS) print-FILL_CELLS print-DONT_USE_CELLS); \
	{ FLOW_VARS=$(ECO_OBJECTS)/flow_vars.tcl ECO_ODB=$(ECO_SOURCE)/6_1_fill.odb ECO_SPEF=$(ECO_SOURCE)/6_final.spef \
	    ECO_WORK=$(ECO_OBJECTS)/eco \
	    ECO_FILL_CELLS="$$(echo "$$settings" | sed -n 's/^FILL_CELLS: //p')" \
	    ECO_DONT_USE="$$(echo "$$settings" | sed -n 's/^DONT_USE_CELLS: //p')" \
	    openroad -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco.tcl; echo $$? > $(ECO_LOGS)/eco.status; } \
	    2>&1 | tee $(ECO_LOGS)/eco.log; \
	status=$$(cat $(ECO_LOGS)/eco.status); \
	if [ "$$status" != 0 ] || [ ! -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
	    echo "eco: flow/eco.tcl stopped with status $$status, see $(ECO_LOGS)/eco.log"; exit 1; fi
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ECO_ORFS) do-6_report do-gds
	touch $@

# The stage is built once its layout exists, and the target fails while violations remain in it.
eco: $(ECO_OBJECTS)/eco.done
	@cat $(ECO_REPORTS)/eco.txt
	@if grep -q '^FAIL' $(ECO_REPORTS)/eco.txt; then \
	    echo "eco: violations remain in $(ECO_VARIANT), see $(ECO_REPORTS)/eco.txt"; exit 1; fi
