FLOW_CONFIG := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(FLOW_PROJECT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/milonga_rake/base
# results repeat exactly only at a fixed thread count; twelve of the fifteen cores go to one run
FLOW_THREADS = 12

# detailed routing settings reach the flow through the environment
include $(FLOW_PROJECT)/flow/detail_route.mk

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)

# a stage is run again when its inputs' content changes, whatever their dates;
# the stages that a run completed are recorded even when a later one fails
define flow_stale
	FLOW_ECO=$(FLOW_ECO) $(FLOW_PROJECT)/flow/stage_state.py check --results $(FLOW_RESULTS)
endef

define flow_record
	FLOW_ECO=$(FLOW_ECO) $(FLOW_PROJECT)/flow/stage_state.py record --results $(FLOW_RESULTS)
endef

# FLOW_ECO = 0 leaves the ECO round out: fill and GDS then read the detailed router's database.
# A run made so says it in its record.
FLOW_ECO ?= 1
FLOW_ROUTED = $(if $(filter 0,$(FLOW_ECO)),route,eco)

.PHONY: synth floorplan place check-floorplan

synth:
	$(flow_stale)
	$(FLOW_ORFS) synth; status=$$?; $(flow_record); exit $$status

floorplan:
	$(flow_stale)
	$(FLOW_ORFS) floorplan; status=$$?; $(flow_record); exit $$status

place:
	$(flow_stale)
	$(FLOW_ORFS) place; status=$$?; $(flow_record); exit $$status

.PHONY: cts route eco finish

cts:
	$(flow_stale)
	$(FLOW_ORFS) cts; status=$$?; $(flow_record); exit $$status

route:
	$(flow_stale)
	$(FLOW_ORFS) route; status=$$?; $(flow_record); exit $$status

# ECO round on the routed database (flow/eco.tcl): it reads 5_2_route.odb and writes
# 5_4_eco.odb, which then stands as 5_route.odb, the routed database that fill and GDS read
eco: route
	$(flow_stale)
	if [ ! -f $(FLOW_RESULTS)/5_4_eco.odb ]; then \
	    $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	    test -f $(FLOW_RESULTS)/5_4_eco.odb && cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb && \
	    $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_report.tcl RUN_LOG_NAME_STEM=5_5_eco_report; \
	fi; status=$$?; $(flow_record); exit $$status

# fill, final report, GDS
finish: $(FLOW_ROUTED)
	$(flow_stale)
	$(FLOW_ORFS) finish; status=$$?; $(flow_record); exit $$status

check-floorplan: place
	$(FLOW_PROJECT)/scripts/check_floorplan.py \
	    --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_place.odb --config $(FLOW_CONFIG)

.PHONY: check-place ci-flow

check-place: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_init $(FLOW_PROJECT)/flow/check_place.tcl

# CI: the flow through placement, its own checks and the sign-off's early constraint checks
ci-flow: check-floorplan check-place
	signoff run $(FLOW_PROJECT)/signoff/milonga_rake.toml --early $(FLOW_RESULTS)/3_place.odb

.PHONY: picture picture-final

# runs/placed.png is drawn from the placed database
picture: place
	LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb LAYOUT_TEXT=$(FLOW_WORK)/layout.txt openroad -exit -no_init $(FLOW_PROJECT)/scripts/layout_dump.tcl
	$${PYTHON_EXE:-python3} $(FLOW_PROJECT)/scripts/layout_picture.py $(FLOW_WORK)/layout.txt $(FLOW_PROJECT)/runs/placed.png

# runs/layout.png is drawn from the final GDS
picture-final: finish
	$${PYTHON_EXE:-python3} $(FLOW_PROJECT)/scripts/gds_picture.py $(FLOW_FINAL).gds $(FLOW_PROJECT)/runs/layout.png

.PHONY: place-timing

# placed slow-corner timing before and after a setup repair, as the placement target is judged
place-timing: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb PLACED_SDC=$(FLOW_RESULTS)/3_place.sdc TIMED_ODB=$(FLOW_RESULTS)/3_place_timed.odb \
	STDCELL_SLOW_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SRAM_SLOW_LIBS="$(foreach sram,2P_256x32 1P_256x64 1P_256x48,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(sram)_c2_bm_bist_slow_1p08V_125C.lib)" \
	FLOW_HOME=$(FLOW_HOME) openroad -exit -threads $(FLOW_THREADS) $(FLOW_PROJECT)/flow/place_timing.tcl 2>&1 | tee $(FLOW_WORK)/place_timing.log

.PHONY: check-final clock-tree hold-cells scan-shift own-checks signoff

FLOW_FINAL = $(FLOW_RESULTS)/6_final
OWN_CHECKS = fourstate check-final clock-tree hold-cells scan-shift

# the project's own checks on the final database
check-final: finish
	$(FLOW_PROJECT)/scripts/check_floorplan.py \
	    --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_FINAL).odb --config $(FLOW_CONFIG)

clock-tree: finish
	python3 $(FLOW_PROJECT)/scripts/check_clock_tree.py --odb $(FLOW_FINAL).odb --sdc $(FLOW_FINAL).sdc --spef $(FLOW_FINAL).spef \
	    --work $(FLOW_WORK)/clock_tree

hold-cells: finish
	$(FLOW_PROJECT)/scripts/check_hold_cells.py --odb $(FLOW_FINAL).odb

scan-shift: finish
	python3 $(FLOW_PROJECT)/scripts/scan_shift.py --odb $(FLOW_FINAL).odb

own-checks:
	python3 $(FLOW_PROJECT)/scripts/run_own_checks.py $(OWN_CHECKS)

# the whole flow to GDS, the project's own checks, then every sign-off check in both modes, whose
# figures go to runs/signoff.csv to be committed with the run's record
signoff: finish
	python3 $(FLOW_PROJECT)/scripts/run_own_checks.py $(OWN_CHECKS); own=$$?; \
	cd $(FLOW_PROJECT) && signoff run signoff/milonga_rake.toml --record; verdict=$$?; \
	exit $$(( own | verdict ))

include $(dir $(lastword $(MAKEFILE_LIST)))handoff.mk
