# Power breakdown of both levels on the workload's activity, in OpenROAD's power analysis (the
# timer that sign-off's power figure uses). The final layouts take their typical hand-off
# parasitics, an earlier stage (POWER_STAGE) the placement estimate.
POWER_TILES := 0 1 2 3 4 5
POWER_SCOPE_TOP := scene_convolver_tb/dut
POWER_ANALYSIS = openroad -no_init -no_splash -exit -threads $(POWER_THREADS)
POWER_THREADS ?= 2

POWER_REPORTS = $(BUILD)/$(1)/power/$(POWER_STAGE)
power_parasitics = $(if $(filter final,$(POWER_STAGE)),$(BUILD)/$(1)/handoff/$(1)_typical.spef)
define power_inputs
$(POWER_OUT)/netlists/$(1).v $(call power_parasitics,$(1)) $(POWER_OUT)/workload.saif \
	flow/common/power.tcl flow/common/power_units.tcl $(COMMON_SCRIPTS) $($(1)_LEVEL_FILES)
endef

# power_run: level, scope, folder, blocks below
define power_run
@mkdir -p $(3)
@env $($(1)_ENV) POWER_OUT=$(3) POWER_SCOPE=$(2) POWER_SAIF=$(POWER_OUT)/workload.saif POWER_BLOCKS="$(4)" \
	POWER_DEF=$(POWER_OUT)/netlists/$(1).def POWER_SPEF="$(call power_parasitics,$(1))" \
	$(POWER_ANALYSIS) flow/common/power.tcl > $(3)/power.log 2>&1 || { tail -n 20 $(3)/power.log; exit 1; }
@grep -h "^power:" $(3)/power.log
endef

# Each tile instance in its own session
$(foreach tile,$(POWER_TILES),$(call POWER_REPORTS,scatter_tile)/u_tile_$(tile)/power.txt): \
		$(call POWER_REPORTS,scatter_tile)/u_tile_%/power.txt: $(call power_inputs,scatter_tile)
	$(call power_run,scatter_tile,$(POWER_SCOPE_TOP)/u_tile_$*,$(@D))

POWER_TILE_REPORTS := $(foreach tile,$(POWER_TILES),$(call POWER_REPORTS,scatter_tile)/u_tile_$(tile)/power.txt)
$(call POWER_REPORTS,scene_convolver)/top/power.txt: $(call power_inputs,scene_convolver) $(POWER_TILE_REPORTS)
	$(call power_run,scene_convolver,$(POWER_SCOPE_TOP),$(@D),$(foreach tile,$(POWER_TILES),u_tile_$(tile) $(call POWER_REPORTS,scatter_tile)/u_tile_$(tile)/power.txt))

# Both reports, and the tile instances' mean beside each one
.PHONY: power
power: $(call POWER_REPORTS,scene_convolver)/top/power.txt
	@tclsh flow/common/power_summary.tcl $(POWER_TILE_REPORTS) $< | tee $(POWER_OUT)/summary.txt
