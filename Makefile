# Scene convolver: synthesis and layout of its levels
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
# No target is intermediate. Under .SECONDARY, GNU make 4.4 took a stamp for an intermediate file
# and compared the file behind it with the stage's output, so a checkout newer than the build, or
# a stage run again with the same result, made every stage after it run again.
.NOTINTERMEDIATE:
.PHONY: FORCE help

BUILD ?= build
NUM_THREADS ?= 8
export NUM_THREADS

help:
	@echo "Targets of each level (LEVEL = $(LEVELS)):"
	@echo "  LEVEL-synth LEVEL-floorplan LEVEL-global-place LEVEL-place LEVEL-views LEVEL-image LEVEL-guards LEVEL-ci"
	@echo "  LEVEL-cts LEVEL-global-route LEVEL-route LEVEL-eco LEVEL-fill LEVEL-gds LEVEL-handoff LEVEL-final-image"
	@echo "Short names for the tile: tile-synth tile-floorplan tile-place tile-views tile-image tile-guards tile-ci"
	@echo "  tile-cts tile-global-route tile-route tile-eco tile-fill tile-gds tile-handoff tile-final-image"

include tools/tools.mk

# Each level adds itself to LEVELS and sets LEVEL_JSON, LEVEL_SETTINGS and its own targets
LEVELS :=
-include flow/*/level.mk

# A file that another stage's session writes on the side gets a recipe of its own, so that make
# reads its date again once that session has run and the files that copy it follow.

# Content stamps: a stamp's date moves only when the hash of its file changes, so a stage is
# redone when an input's content changes, not its date
STAMPS := $(BUILD)/stamps
$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

COMMON_SCRIPTS := flow/common/lib.tcl
ROUTED_SCRIPTS := flow/common/clock_tree.tcl flow/common/parasitics.tcl
REPAIR_SCRIPTS := flow/common/tie_share.tcl
PLACE_SCRIPTS := flow/common/spare_cells.tcl flow/common/scan_order.tcl flow/common/scan_walk.tcl

# The GDS merge runs in KLayout, with the kit's technology for the layer map
STREAM = klayout -b -zz -r

# One layout stage: level, number and name, script, input stage
define layout_stage
$(BUILD)/$(1)/$(2).odb: $(call stamp,flow/common/$(3).tcl $(COMMON_SCRIPTS) $($(1)_LEVEL_FILES) $(4))
	@echo "$(1): $(2)"
	@mkdir -p $(BUILD)/$(1)/logs
	@env $$($(1)_ENV) $(LAYOUT) flow/common/$(3).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -h "^floorplan:\|^scan:\|^timing:\|^supplies:\|^macros:\|^clock tree:\|^route:\|^fill:\|^eco:\|^spares:\|^ties:" $(BUILD)/$(1)/logs/$(2).log || true
endef

define level_rules
$(1)_RTL := $$(if $$(wildcard $$($(1)_JSON)),$$(shell tclsh flow/common/design_files.tcl $$($(1)_JSON)))
$(1)_INC := $$(if $$(wildcard $$($(1)_JSON)),$$(shell tclsh flow/common/design_files.tcl -inc $$($(1)_JSON)))
$(1)_DEFINES := $$(if $$(wildcard $$($(1)_JSON)),$$(shell tclsh flow/common/design_files.tcl -defines $$($(1)_JSON)))
$(1)_LEVEL_FILES := $$($(1)_SETTINGS) $$(wildcard flow/$(1)/*.tcl) $$(wildcard constraints/$($(1)_DESIGN)_*) \
	$$($(1)_LEVEL_FILES_SHARED)
$(1)_ENV = LEVEL_SETTINGS=$$($(1)_SETTINGS) BUILD_DIR=$(BUILD)/$(1) NUM_THREADS=$(NUM_THREADS)

# Synthesis
$(BUILD)/$(1)/synth.v: $$(call stamp,$$($(1)_JSON) $$($(1)_RTL) $(SYNTH_SCRIPT) tools/tools.mk $$($(1)_LEVEL_FILES) $$($(1)_BLOCK_LIBS))
	@echo "$(1): synthesis"
	@test -n "$$($(1)_RTL)" || { echo "$(1): $$($(1)_JSON) lists no RTL files"; exit 1; }
	@mkdir -p $(BUILD)/$(1)/logs
	@printf '%s\n' $$($(1)_RTL) > $(BUILD)/$(1)/rtl_files.txt
	@env $$($(1)_ENV) SYNTH_NETLIST=$$@ SYNTH_REPORTS=$(BUILD)/$(1)/reports RTL_LIST=$(BUILD)/$(1)/rtl_files.txt \
		RTL_INC="$$($(1)_INC)" RTL_DEFINES="$$($(1)_DEFINES)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_BLOCK_LIBS="$$($(1)_BLOCK_LIBS)" \
		$(SYNTH) > $(BUILD)/$(1)/logs/1_synth.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@sed -n '2,4p' $(BUILD)/$(1)/reports/synth_results.txt

# Floorplan to placement
$(1)_ENV += SYNTH_NETLIST=$(BUILD)/$(1)/synth.v
$$(eval $$(call layout_stage,$(1),2_floorplan,floorplan,$(BUILD)/$(1)/synth.v))
$$(eval $$(call layout_stage,$(1),3_scan,scan_swap,$(BUILD)/$(1)/2_floorplan.odb))
$$(eval $$(call layout_stage,$(1),4_pins,pins,$(BUILD)/$(1)/3_scan.odb))
$$(eval $$(call layout_stage,$(1),5_grid,grid,$(BUILD)/$(1)/4_pins.odb))
$$(eval $$(call layout_stage,$(1),6_global_place,global_place,$(BUILD)/$(1)/5_grid.odb))
$$(eval $$(call layout_stage,$(1),7_scan_chains,scan_stitch,$(BUILD)/$(1)/6_global_place.odb flow/common/scan_walk.tcl flow/common/spare_units.tcl))
$$(eval $$(call layout_stage,$(1),8_repair,repair,$(BUILD)/$(1)/7_scan_chains.odb $(REPAIR_SCRIPTS)))
$$(eval $$(call layout_stage,$(1),9_place,detail_place,$(BUILD)/$(1)/8_repair.odb $(PLACE_SCRIPTS)))
$(BUILD)/$(1)/9_place.def: $(BUILD)/$(1)/9_place.odb
	@test -f $$@ || { echo "$$@ was not written"; exit 1; }

# Clock tree to fill; the fill stage also writes the final database and DEF
$$(eval $$(call layout_stage,$(1),10_cts,cts,$(BUILD)/$(1)/9_place.odb flow/common/clock_tree.tcl))
$$(eval $$(call layout_stage,$(1),11_global_route,global_route,$(BUILD)/$(1)/10_cts.odb flow/common/clock_tree.tcl))
$$(eval $$(call layout_stage,$(1),12_route,route,$(BUILD)/$(1)/11_global_route.odb $(ROUTED_SCRIPTS)))
$$(eval $$(call layout_stage,$(1),13_eco,eco,$(BUILD)/$(1)/12_route.odb $(ROUTED_SCRIPTS) flow/common/port_balance.tcl))
$$(eval $$(call layout_stage,$(1),14_fill,fill,$(BUILD)/$(1)/13_eco.odb $(ROUTED_SCRIPTS)))
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def: $(BUILD)/$(1)/14_fill.odb
	@test -f $$@ || { echo "$$@ was not written"; exit 1; }

# GDS: the cells' layouts merged into the final DEF
$(BUILD)/$(1)/final.gds: $$(call stamp,$(BUILD)/$(1)/final.def flow/common/gds.py $$($(1)_SETTINGS))
	@echo "$(1): GDS"
	@env $$($(1)_ENV) GDS_DEF=$(BUILD)/$(1)/final.def GDS_FILE=$$@ \
		$(STREAM) flow/common/gds.py > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@grep -h "^gds:" $(BUILD)/$(1)/logs/gds.log

# Abstract views of the routed level, one session a corner
# A static pattern, so that a stamp of a view (the top's) can chain to it
$(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$($(1)_DESIGN)_$(corner).lib): $(BUILD)/$(1)/views/$($(1)_DESIGN)_%.lib: $$(call stamp,$(BUILD)/$(1)/final.odb flow/common/views.tcl flow/common/parasitics.tcl $(COMMON_SCRIPTS) $$($(1)_LEVEL_FILES) $$($(1)_VIEW_INPUTS))
	@echo "$(1): $$* view"
	@mkdir -p $(BUILD)/$(1)/logs
	@env $$($(1)_ENV) VIEW_CORNER=$$* $$($(1)_VIEW_SETTINGS) $(LAYOUT) flow/common/views.tcl > $(BUILD)/$(1)/logs/views_$$*.log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/logs/views_$$*.log; exit 1; }
	@grep -h "^views:" $(BUILD)/$(1)/logs/views_$$*.log
$(BUILD)/$(1)/views/$($(1)_DESIGN).lef: $(BUILD)/$(1)/views/$($(1)_DESIGN)_slow.lib
	@test -f $$@ || { echo "$$@ was not written"; exit 1; }

# Hand-off views of the routed level: constraints of each mode, netlist and parasitics
$(BUILD)/$(1)/handoff/$($(1)_DESIGN)_%.sdc: $$(call stamp,$(BUILD)/$(1)/final.odb flow/common/handoff.tcl flow/common/parasitics.tcl $(COMMON_SCRIPTS) $$($(1)_LEVEL_FILES))
	@echo "$(1): $$* hand-off"
	@mkdir -p $(BUILD)/$(1)/logs
	@env $$($(1)_ENV) HANDOFF_MODE=$$* $(LAYOUT) flow/common/handoff.tcl > $(BUILD)/$(1)/logs/handoff_$$*.log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/logs/handoff_$$*.log; exit 1; }
	@grep -h "^handoff:" $(BUILD)/$(1)/logs/handoff_$$*.log

# Picture of the placement
$(BUILD)/$(1)/9_place.png: $$(call stamp,$(BUILD)/$(1)/9_place.def flow/common/image.tcl)
	@env $$($(1)_ENV) IMAGE_DEF=$(BUILD)/$(1)/9_place.def IMAGE_FILE=$$@ $(IMAGE) flow/common/image.tcl \
		> $(BUILD)/$(1)/logs/image.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/image.log; exit 1; }

# Picture of the routing congestion at global route, from the stage's DEF
$(BUILD)/$(1)/11_global_route.def: $$(call stamp,$(BUILD)/$(1)/11_global_route.odb flow/common/stage_def.tcl)
	@env $$($(1)_ENV) STAGE_DB=$(BUILD)/$(1)/11_global_route.odb STAGE_DEF=$$@ $(LAYOUT) flow/common/stage_def.tcl \
		> $(BUILD)/$(1)/logs/stage_def.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/stage_def.log; exit 1; }
$(BUILD)/$(1)/11_global_route_congestion.png: $$(call stamp,$(BUILD)/$(1)/11_global_route.def flow/common/congestion_image.tcl)
	@env $$($(1)_ENV) IMAGE_DEF=$(BUILD)/$(1)/11_global_route.def IMAGE_FILE=$$@ $(IMAGE_GUI) flow/common/congestion_image.tcl \
		> $(BUILD)/$(1)/logs/congestion_image.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/congestion_image.log; exit 1; }
	@grep -h "GRT-0018\|Total   " $(BUILD)/$(1)/logs/congestion_image.log

# Picture of the final layout
$(BUILD)/$(1)/final.png: $$(call stamp,$(BUILD)/$(1)/final.def flow/common/image.tcl)
	@env $$($(1)_ENV) IMAGE_DEF=$(BUILD)/$(1)/final.def IMAGE_FILE=$$@ $(IMAGE) flow/common/image.tcl \
		> $(BUILD)/$(1)/logs/final_image.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/final_image.log; exit 1; }

.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place $(1)-views $(1)-image $(1)-guards $(1)-ci
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-eco $(1)-fill $(1)-gds $(1)-handoff $(1)-final-image $(1)-congestion-image
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/5_grid.odb
$(1)-global-place: $(BUILD)/$(1)/6_global_place.odb
$(1)-place: $(BUILD)/$(1)/9_place.def
$(1)-views: $(BUILD)/$(1)/views/$($(1)_DESIGN).lef $(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$($(1)_DESIGN)_$(corner).lib)
$(1)-image: $(BUILD)/$(1)/9_place.png
$(1)-cts: $(BUILD)/$(1)/10_cts.odb
$(1)-global-route: $(BUILD)/$(1)/11_global_route.odb
$(1)-route: $(BUILD)/$(1)/12_route.odb
$(1)-eco: $(BUILD)/$(1)/13_eco.odb
$(1)-fill: $(BUILD)/$(1)/14_fill.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
$(1)-final-image: $(BUILD)/$(1)/final.png
$(1)-congestion-image: $(BUILD)/$(1)/11_global_route_congestion.png
$(1)-handoff: $(1)-gds $(1)-views $(foreach mode,func func_150 shift,$(BUILD)/$(1)/handoff/$($(1)_DESIGN)_$(mode).sdc)

# Every check of the flow is seen to fail once on a bad input
$(1)-guards: $(BUILD)/$(1)/5_grid.odb $(BUILD)/$(1)/7_scan_chains.odb
	@env $$($(1)_ENV) LAYOUT="$(LAYOUT)" tclsh flow/common/guards.tcl

# Continuous integration: through global placement with all checks, and the guards
$(1)-ci: $(1)-global-place $(1)-guards
endef

# A level's files are named after its top module, which a derivative level shares with the level
# it derives from
$(foreach level,$(LEVELS),$(eval $(level)_DESIGN ?= $(level)))
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
include tools/equiv.mk

# Power breakdown on the workload
include tools/power.mk
include flow/power.mk

# Hand-off folders of both levels
include flow/handoff.mk

# Own checks, early sign-off and the benches
include checks/checks.mk
