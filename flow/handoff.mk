HANDOFF_DIR = $(FLOW_PROJECT)/build/handoff
HANDOFF_STAGE ?= 6_final
HANDOFF_ODB = $(FLOW_RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_SPEF ?= $(FLOW_RESULTS)/$(HANDOFF_STAGE).spef
HANDOFF_GDS ?= $(FLOW_RESULTS)/$(HANDOFF_STAGE).gds
HANDOFF_MODES = func shift

HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# corner: standard-cell and SRAM Liberty suffixes
HANDOFF_CELLS_slow = slow_1p08V_125C
HANDOFF_CELLS_typ = typ_1p20V_25C
HANDOFF_CELLS_fast = fast_1p32V_m40C
HANDOFF_MACROS_slow = slow_1p08V_125C
HANDOFF_MACROS_typ = typ_1p20V_25C
HANDOFF_MACROS_fast = fast_1p32V_m55C
handoff_libs = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_CELLS_$(1)).lib \
    $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_LIB)/$(sram)_$(HANDOFF_MACROS_$(1)).lib)

# the kit has its SRAMs' fast view at -55 C only, so that corner's views are estimates
handoff_comma := ,
handoff_note = $(if $(filter-out $(HANDOFF_CELLS_$(1)),$(HANDOFF_MACROS_$(1))),Estimate: the standard cells are timed at \
    $(HANDOFF_CELLS_$(1)) and the SRAMs at $(HANDOFF_MACROS_$(1))$(handoff_comma) the nearest SRAM view of the kit$(handoff_comma) \
    so the SRAM arcs of this corner do not stand at the temperature of the cells.)

# parasitics by corner: maximum RC at slow, minimum RC at fast, the nominal extraction at typical
handoff_spef = $(if $(HANDOFF_SPEF),$(if $(filter typ,$(1)),$(HANDOFF_SPEF),$(HANDOFF_DIR)/milonga_rake_$(1).spef))

HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) FLOW_HOME=$(FLOW_HOME) \
    HANDOFF_LIBS_slow="$(call handoff_libs,slow)" HANDOFF_LIBS_typ="$(call handoff_libs,typ)" \
    HANDOFF_LIBS_fast="$(call handoff_libs,fast)" HANDOFF_SPEF_slow=$(call handoff_spef,slow) \
    HANDOFF_SPEF_typ=$(call handoff_spef,typ) HANDOFF_SPEF_fast=$(call handoff_spef,fast)
HANDOFF_OPENROAD = openroad -exit -no_init -threads 2

# A standalone SDC names no file, path or variable of this machine. A pin name holds a '/' only
# inside a word, so a '/' that starts a word, or a relative path, is one of this machine's.
handoff_standalone = ! grep -nE '(^|[[:space:]"{(=:])\.{0,2}/[[:alnum:]_.~-]|\$$(::)?env|env\(|\$$\{?[A-Z]{2}|(^|[[;]|\}[[:space:]]*\{)[[:space:]]*(source|read_sdc|include|open|exec)[[:space:]]' $(1)

# manifest row: file, corner, what it rests on
handoff_row = printf '%-26s %-7s %s\n' "$(1)" "$(2)" "$(3)" >> $(HANDOFF_DIR)/MANIFEST

define handoff_manifest
	printf 'Views of milonga_rake from %s (sha1 %s), written by the scripts of commit %s.\n\n' \
	    $(notdir $(HANDOFF_ODB)) $$(sha1sum $(HANDOFF_ODB) | cut -c1-12) $$(git -C $(FLOW_PROJECT) rev-parse --short HEAD) \
	    > $(HANDOFF_DIR)/MANIFEST
	$(call handoff_row,file,corner,rests on)
	$(if $(HANDOFF_GDS),$(call handoff_row,milonga_rake.gds,-,$(notdir $(HANDOFF_GDS)) with the SRAMs merged))
	$(call handoff_row,milonga_rake.lef,-,$(notdir $(HANDOFF_ODB)) (write_abstract_lef))
	$(call handoff_row,milonga_rake.v,-,$(notdir $(HANDOFF_ODB)) (write_verilog without fill and tap cells))
	$(if $(HANDOFF_SPEF),$(foreach corner,slow fast,\
	    $(call handoff_row,milonga_rake_$(corner).spef,$(corner),$(notdir $(HANDOFF_SPEF)) (nominal extraction) with *C_UNIT $$(grep -m1 '^\*C_UNIT' $(HANDOFF_DIR)/milonga_rake_$(corner).spef | cut -d' ' -f2) PF)
	))
	$(foreach mode,$(HANDOFF_MODES),\
	    $(call handoff_row,milonga_rake_$(mode).sdc,all,constraints/$(mode).sdc with the registers of each clock's mean arrival on $(notdir $(HANDOFF_ODB)) at slow typ and fast)
	)
	$(foreach corner,slow typ fast,\
	    $(call handoff_row,milonga_rake_$(corner).lib,$(corner),$(notdir $(HANDOFF_ODB)) $(if $(HANDOFF_SPEF),with $(notdir $(call handoff_spef,$(corner))),with placement estimates) and milonga_rake_func.sdc without set_driving_cell; cells $(HANDOFF_CELLS_$(corner)) and SRAMs $(HANDOFF_MACROS_$(corner))$(if $(call handoff_note,$(corner)),; estimate (see its first comment)))
	)
	printf '\nsizes in bytes\n' >> $(HANDOFF_DIR)/MANIFEST
	cd $(HANDOFF_DIR) && find . -maxdepth 1 -type f ! -name MANIFEST -printf '%-26f %s\n' | sort >> MANIFEST
endef

# A view is written from one database whatever its stage. A GDS or SPEF variable set empty leaves
# that view out (an early set from 4_cts), and a named file that is missing stops the target.
define handoff_views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	test -f $(HANDOFF_ODB)

	$(if $(HANDOFF_GDS),cp $(HANDOFF_GDS) $(HANDOFF_DIR)/milonga_rake.gds,@echo "handoff: no GDS from $(HANDOFF_STAGE)")
	$(if $(HANDOFF_SPEF),$(HANDOFF_ENV) tclsh $(FLOW_PROJECT)/flow/handoff_spef.tcl,@echo "handoff: no SPEF from $(HANDOFF_STAGE), timing views use placement estimates")
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) $(FLOW_PROJECT)/flow/handoff_abstract.tcl > $(HANDOFF_DIR)/logs/abstract.log 2>&1

	@# each mode's constraints written standalone, then read back: both must give the same constraints
	$(foreach mode,$(HANDOFF_MODES),\
	$(HANDOFF_ENV) HANDOFF_MODE=$(mode) HANDOFF_MODE_SDC=$(FLOW_PROJECT)/constraints/$(mode).sdc \
	    $(HANDOFF_OPENROAD) $(FLOW_PROJECT)/flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$(mode).log 2>&1
	$(HANDOFF_ENV) HANDOFF_MODE=$(mode) HANDOFF_SDC_READ=1 \
	    $(HANDOFF_OPENROAD) $(FLOW_PROJECT)/flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$(mode)_read.log 2>&1
	diff $(HANDOFF_DIR)/logs/$(mode)_original.sdc $(HANDOFF_DIR)/logs/$(mode)_standalone.sdc
	)
	$(call handoff_standalone,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/milonga_rake_$(mode).sdc))

	@# write_timing_model adds the driving cell of the clock port into every arc, so the timing views are written without driving cells
	grep -v '^set_driving_cell ' $(HANDOFF_DIR)/milonga_rake_func.sdc > $(HANDOFF_DIR)/logs/timing.sdc
	grep -q '^set_driving_cell ' $(HANDOFF_DIR)/milonga_rake_func.sdc
	! grep -q 'set_driving_cell' $(HANDOFF_DIR)/logs/timing.sdc

	@# one corner a session: with several corners loaded, the fast view takes the slow corner's clock-to-output delays
	$(foreach corner,slow typ fast,\
	$(HANDOFF_ENV) HANDOFF_CORNER=$(corner) HANDOFF_LIBS="$(call handoff_libs,$(corner))" \
	    HANDOFF_TIMING_SDC=$(HANDOFF_DIR)/logs/timing.sdc HANDOFF_SPEF=$(call handoff_spef,$(corner)) \
	    HANDOFF_NOTE="$(call handoff_note,$(corner))" \
	    $(HANDOFF_OPENROAD) $(FLOW_PROJECT)/flow/handoff_timing.tcl > $(HANDOFF_DIR)/logs/timing_$(corner).log 2>&1
	$(if $(call handoff_note,$(corner)),grep -q '^/\* Estimate: ' $(HANDOFF_DIR)/milonga_rake_$(corner).lib)
	)

	$(handoff_manifest)
	cat $(HANDOFF_DIR)/MANIFEST
endef

.PHONY: handoff handoff-views handoff-sdc-check

# views of the final database, built first where its inputs changed
handoff: finish
	$(handoff_views)

# views of the database that stands, from any stage (HANDOFF_STAGE=4_cts HANDOFF_GDS= HANDOFF_SPEF=)
handoff-views:
	$(handoff_views)

# the standalone test on any constraint files
HANDOFF_SDC_CHECK ?= $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/milonga_rake_$(mode).sdc)
handoff-sdc-check:
	$(call handoff_standalone,$(HANDOFF_SDC_CHECK))

# The views loaded as a chip integrator would, one corner a session (HANDOFF_CHECK_VIEWS names
# another folder of views to check).
HANDOFF_CHECK_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_CHECK_DIR = $(FLOW_PROJECT)/build/handoff_check
HANDOFF_KIT_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef

.PHONY: handoff-check
handoff-check:
	rm -rf $(HANDOFF_CHECK_DIR)
	mkdir -p $(HANDOFF_CHECK_DIR)
	status=0; \
	for corner in slow typ fast; do \
	    HANDOFF_CORNER=$$corner HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_LIBERTY=$(HANDOFF_CHECK_VIEWS)/milonga_rake_$$corner.lib \
	    HANDOFF_CHECK_LEFS="$(HANDOFF_KIT_LEF)/sg13g2_tech.lef $(HANDOFF_KIT_LEF)/sg13g2_stdcell.lef $(HANDOFF_CHECK_VIEWS)/milonga_rake.lef" \
	        $(HANDOFF_OPENROAD) $(FLOW_PROJECT)/flow/handoff_check.tcl > $(HANDOFF_CHECK_DIR)/$$corner.log 2>&1 || status=1; \
	    grep -E '^handoff-check|ERROR|Error' $(HANDOFF_CHECK_DIR)/$$corner.log; \
	    grep -q "^handoff-check $$corner: PASS" $(HANDOFF_CHECK_DIR)/$$corner.log || status=1; \
	done; \
	exit $$status
