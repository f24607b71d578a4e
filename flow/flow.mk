FLOW_CONFIG := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(FLOW_PROJECT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/milonga_rake/base
FLOW_THREADS = 8

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)

# a stage is run again when its inputs' content changes, whatever their dates
define flow_stale
	$(FLOW_PROJECT)/flow/stage_state.py check --results $(FLOW_RESULTS)
endef

define flow_record
	$(FLOW_PROJECT)/flow/stage_state.py record --results $(FLOW_RESULTS)
endef

.PHONY: synth floorplan place check-floorplan

synth:
	$(flow_stale)
	$(FLOW_ORFS) synth
	$(flow_record)

floorplan:
	$(flow_stale)
	$(FLOW_ORFS) floorplan
	$(flow_record)

place:
	$(flow_stale)
	$(FLOW_ORFS) place
	$(flow_record)

check-floorplan: place
	$(FLOW_PROJECT)/scripts/check_floorplan.py \
	    --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_place.odb --config $(FLOW_CONFIG)

.PHONY: check-place ci-flow

check-place: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_init $(FLOW_PROJECT)/flow/check_place.tcl

# CI: the flow through placement, its own checks and the sign-off's early constraint checks
ci-flow: check-floorplan check-place
	signoff run $(FLOW_PROJECT)/signoff/milonga_rake.toml --early $(FLOW_RESULTS)/3_place.odb

.PHONY: picture

# runs/placed.png is drawn from the placed database
picture: place
	LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb LAYOUT_TEXT=$(FLOW_WORK)/layout.txt openroad -exit -no_init $(FLOW_PROJECT)/scripts/layout_dump.tcl
	$${PYTHON_EXE:-python3} $(FLOW_PROJECT)/scripts/layout_picture.py $(FLOW_WORK)/layout.txt $(FLOW_PROJECT)/runs/placed.png
