FLOW_CONFIG := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(FLOW_PROJECT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/milonga_rake/base
FLOW_THREADS = 8

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)

# a stage whose own scripts are newer than its database is run again, and the stages after it follow.
# Synthesis keeps its own copy of the flow SDC, so a newer one replaces it.
define flow_stale
	@if [ -f $(FLOW_RESULTS)/1_2_yosys.sdc ] && [ $(FLOW_PROJECT)/flow/flow.sdc -nt $(FLOW_RESULTS)/1_2_yosys.sdc ]; then \
	    cp $(FLOW_PROJECT)/flow/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc; fi
	@for stage in \
	    "1_synth.odb $(FLOW_PROJECT)/constraints/func.sdc" \
	    "2_1_floorplan.odb $(addprefix $(FLOW_PROJECT)/flow/,config.mk floorplan.tcl scan_replace.tcl make_tracks.tcl fastroute.tcl)" \
	    "2_2_floorplan_macro.odb $(addprefix $(FLOW_PROJECT)/flow/,macro_place.tcl pins.tcl)" \
	    "3_3_place_gp.odb $(FLOW_PROJECT)/flow/scan_stitch.tcl"; do \
	    set -- $$stage; result=$(FLOW_RESULTS)/$$1; shift; \
	    for script in "$$@"; do \
	        if [ -f $$result ] && [ $$script -nt $$result ]; then echo "$$script changed, $$result is run again"; rm -f $$result; fi; \
	    done; \
	done
endef

.PHONY: synth floorplan place check-floorplan

synth:
	$(flow_stale)
	$(FLOW_ORFS) synth

floorplan:
	$(flow_stale)
	$(FLOW_ORFS) floorplan

place:
	$(flow_stale)
	$(FLOW_ORFS) place

check-floorplan: place
	$(FLOW_PROJECT)/scripts/check_floorplan.py \
	    --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_place.odb --config $(FLOW_CONFIG)
