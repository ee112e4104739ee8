# Release 2.1: the symmetric output range as a metal-only change on release 2.0's routed top level
#
# The patches go onto a copy of the released sources; rtl/, tb/ and doc/ stay as they are, so
# that the release 2.0 databases still build from them.

ECO_SYMMETRIC := scene_convolver_symmetric
ECO_SYMMETRIC_SRC := $(BUILD)/eco/symmetric/src
ECO_SYMMETRIC_DIR := $(BUILD)/scene_convolver/eco_symmetric
ECO_SYMMETRIC_PATCHES := $(wildcard eco/symmetric/*.patch)
ECO_SYMMETRIC_ENV = LEVEL_SETTINGS=$(scene_convolver_SETTINGS) BUILD_DIR=$(ECO_SYMMETRIC_DIR) NUM_THREADS=$(NUM_THREADS)
ECO_SYMMETRIC_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: eco-symmetric-src eco-symmetric-synth eco-symmetric eco-symmetric-gds eco-symmetric-handoff

# Patched copy of the sources, and its design file with the copy's paths
$(ECO_SYMMETRIC_SRC)/scene_convolver.json: $(call stamp,$(ECO_SYMMETRIC_PATCHES) designs/scene_convolver.json \
		$(wildcard rtl/*.sv tb/*.sv doc/*.rst))
	@echo "$(ECO_SYMMETRIC): patched sources"
	@rm -rf $(ECO_SYMMETRIC_SRC)
	@mkdir -p $(ECO_SYMMETRIC_SRC)
	@cp -r rtl tb doc $(ECO_SYMMETRIC_SRC)/
	@for patch in $(ECO_SYMMETRIC_PATCHES); do \
		patch -s -p1 -d $(ECO_SYMMETRIC_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@sed -e 's#"\(rtl\|tb\|doc\)/#"$(ECO_SYMMETRIC_SRC)/\1/#' designs/scene_convolver.json > $@.new
	@mv $@.new $@
eco-symmetric-src: $(ECO_SYMMETRIC_SRC)/scene_convolver.json

# Synthesis of the patched RTL, which equivalence compares the changed layout with
$(ECO_SYMMETRIC_DIR)/synth.v: $(ECO_SYMMETRIC_SRC)/scene_convolver.json $(call stamp,$(SYNTH_SCRIPT) tools/tools.mk \
		$(scene_convolver_LEVEL_FILES) $(scene_convolver_BLOCK_LIBS))
	@echo "$(ECO_SYMMETRIC): synthesis of the patched RTL"
	@mkdir -p $(ECO_SYMMETRIC_DIR)/logs
	@tclsh flow/common/design_files.tcl $< > $(ECO_SYMMETRIC_DIR)/rtl_files.txt
	@env $(ECO_SYMMETRIC_ENV) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_SYMMETRIC_DIR)/reports \
		RTL_LIST=$(ECO_SYMMETRIC_DIR)/rtl_files.txt RTL_INC="" SYNTH_BLACKBOXES="$(scene_convolver_BLACKBOXES)" \
		SYNTH_BLOCK_LIBS="$(scene_convolver_BLOCK_LIBS)" $(SYNTH) > $(ECO_SYMMETRIC_DIR)/logs/1_synth.log 2>&1 \
		|| { tail -n 30 $(ECO_SYMMETRIC_DIR)/logs/1_synth.log; exit 1; }
	@sed -n '2,4p' $(ECO_SYMMETRIC_DIR)/reports/synth_results.txt
eco-symmetric-synth: $(ECO_SYMMETRIC_DIR)/synth.v

# The change on release 2.0's final database
$(ECO_SYMMETRIC_DIR)/final.odb: $(BUILD)/scene_convolver/final.odb \
		$(call stamp,eco/symmetric/layout.tcl $(COMMON_SCRIPTS) $(ROUTED_SCRIPTS) $(scene_convolver_LEVEL_FILES))
	@echo "$(ECO_SYMMETRIC): change on the released layout"
	@mkdir -p $(ECO_SYMMETRIC_DIR)/logs
	@env $(ECO_SYMMETRIC_ENV) ECO_START=$< \
		$(LAYOUT) eco/symmetric/layout.tcl > $(ECO_SYMMETRIC_DIR)/logs/eco.log 2>&1 \
		|| { tail -n 30 $(ECO_SYMMETRIC_DIR)/logs/eco.log; exit 1; }
	@grep -a -h "^eco:\|^timing:" $(ECO_SYMMETRIC_DIR)/logs/eco.log
$(ECO_SYMMETRIC_DIR)/final.def: $(ECO_SYMMETRIC_DIR)/final.odb
	@test -f $@ || { echo "$@ was not written"; exit 1; }
eco-symmetric: $(ECO_SYMMETRIC_DIR)/final.def

$(ECO_SYMMETRIC_DIR)/final.gds: $(call stamp,$(ECO_SYMMETRIC_DIR)/final.def flow/common/gds.py $(scene_convolver_SETTINGS))
	@echo "$(ECO_SYMMETRIC): GDS"
	@env $(ECO_SYMMETRIC_ENV) GDS_DEF=$(ECO_SYMMETRIC_DIR)/final.def GDS_FILE=$@ \
		$(STREAM) flow/common/gds.py > $(ECO_SYMMETRIC_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(ECO_SYMMETRIC_DIR)/logs/gds.log; exit 1; }
	@grep -h "^gds:" $(ECO_SYMMETRIC_DIR)/logs/gds.log
eco-symmetric-gds: $(ECO_SYMMETRIC_DIR)/final.gds

# Views and hand-off constraints of the changed top, one session a corner or mode
$(foreach corner,slow typical fast,$(ECO_SYMMETRIC_DIR)/views/scene_convolver_$(corner).lib): \
		$(ECO_SYMMETRIC_DIR)/views/scene_convolver_%.lib: $(call stamp,$(ECO_SYMMETRIC_DIR)/final.odb \
		flow/common/views.tcl flow/common/parasitics.tcl $(COMMON_SCRIPTS) $(scene_convolver_LEVEL_FILES) $(scene_convolver_VIEW_INPUTS))
	@echo "$(ECO_SYMMETRIC): $* view"
	@env $(ECO_SYMMETRIC_ENV) VIEW_CORNER=$* $(scene_convolver_VIEW_SETTINGS) $(LAYOUT) flow/common/views.tcl > $(ECO_SYMMETRIC_DIR)/logs/views_$*.log 2>&1 \
		|| { tail -n 30 $(ECO_SYMMETRIC_DIR)/logs/views_$*.log; exit 1; }
	@grep -h "^views:" $(ECO_SYMMETRIC_DIR)/logs/views_$*.log
$(ECO_SYMMETRIC_DIR)/views/scene_convolver.lef: $(ECO_SYMMETRIC_DIR)/views/scene_convolver_slow.lib
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# The change's constraints refer the port budgets to the register that its own timing run takes,
# the one nearest the mean arrival at slow and fast together, which is release 2.0's. Chosen at
# slow alone, as release 2.0's hand-off does, the choice moved to another register with the
# change's wires, and flat timing then read 58 ps more setup slack than the change's own run (run
# record of the change).
$(ECO_SYMMETRIC_DIR)/handoff/scene_convolver_%.sdc: $(call stamp,$(ECO_SYMMETRIC_DIR)/final.odb \
		flow/common/handoff.tcl flow/common/parasitics.tcl $(COMMON_SCRIPTS) $(scene_convolver_LEVEL_FILES))
	@echo "$(ECO_SYMMETRIC): $* hand-off"
	@env $(ECO_SYMMETRIC_ENV) HANDOFF_MODE=$* HANDOFF_REFERENCE=layout $(LAYOUT) flow/common/handoff.tcl > $(ECO_SYMMETRIC_DIR)/logs/handoff_$*.log 2>&1 \
		|| { tail -n 30 $(ECO_SYMMETRIC_DIR)/logs/handoff_$*.log; exit 1; }
	@grep -h "^handoff:" $(ECO_SYMMETRIC_DIR)/logs/handoff_$*.log
$(addprefix $(ECO_SYMMETRIC_DIR)/handoff/,scene_convolver.v scene_convolver_supplies.v \
		$(foreach corner,slow typical fast,scene_convolver_$(corner).spef)): $(ECO_SYMMETRIC_DIR)/handoff/scene_convolver_func.sdc
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# Masks that differ from release 2.0's GDS
$(ECO_SYMMETRIC_DIR)/changed_masks.txt: $(BUILD)/scene_convolver/final.gds $(ECO_SYMMETRIC_DIR)/final.gds \
		$(call stamp,eco/symmetric/masks.py)
	@env MASKS_BEFORE=$(BUILD)/scene_convolver/final.gds MASKS_AFTER=$(ECO_SYMMETRIC_DIR)/final.gds \
		MASKS_TOP=scene_convolver MASKS_OUT=$@ $(STREAM) eco/symmetric/masks.py > $(ECO_SYMMETRIC_DIR)/logs/masks.log 2>&1 \
		|| { tail -n 10 $(ECO_SYMMETRIC_DIR)/logs/masks.log; exit 1; }
	@grep -h "^masks:" $(ECO_SYMMETRIC_DIR)/logs/masks.log
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# Hand-off folder of the changed top: the same files as release 2.0's, the list of changed masks
# and the change log, with a manifest
ECO_SYMMETRIC_HANDOFF := $(HANDOFF_OUT)/$(ECO_SYMMETRIC)
ECO_SYMMETRIC_HANDOFF_FILES := $(addprefix $(ECO_SYMMETRIC_HANDOFF)/,scene_convolver.gds scene_convolver.lef \
	$(foreach corner,slow typical fast,scene_convolver_$(corner).lib scene_convolver_$(corner).spef) \
	scene_convolver.v scene_convolver_supplies.v scene_convolver_func.sdc scene_convolver_shift.sdc \
	changed_masks.txt eco_changes.txt)
$(ECO_SYMMETRIC_HANDOFF)/scene_convolver.gds: $(ECO_SYMMETRIC_DIR)/final.gds
	@mkdir -p $(@D)
	@cp $< $@
$(addprefix $(ECO_SYMMETRIC_HANDOFF)/,scene_convolver.lef $(foreach corner,slow typical fast,scene_convolver_$(corner).lib)): \
		$(ECO_SYMMETRIC_HANDOFF)/%: $(ECO_SYMMETRIC_DIR)/views/%
	@mkdir -p $(@D)
	@cp $< $@
$(addprefix $(ECO_SYMMETRIC_HANDOFF)/,scene_convolver.v scene_convolver_supplies.v \
		$(foreach corner,slow typical fast,scene_convolver_$(corner).spef)): $(ECO_SYMMETRIC_HANDOFF)/%: $(ECO_SYMMETRIC_DIR)/handoff/%
	@mkdir -p $(@D)
	@cp $< $@
$(ECO_SYMMETRIC_HANDOFF)/changed_masks.txt: $(ECO_SYMMETRIC_DIR)/changed_masks.txt
	@mkdir -p $(@D)
	@cp $< $@
$(ECO_SYMMETRIC_HANDOFF)/eco_changes.txt: $(ECO_SYMMETRIC_DIR)/final.odb
	@mkdir -p $(@D)
	@cp $(ECO_SYMMETRIC_DIR)/reports/eco_symmetric.changes.txt $@
$(ECO_SYMMETRIC_HANDOFF)/scene_convolver_%.sdc: $(ECO_SYMMETRIC_DIR)/handoff/scene_convolver_%.sdc \
		$(ECO_SYMMETRIC_HANDOFF)/scene_convolver.v flow/common/sdc_check.tcl $(scene_convolver_SETTINGS)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@env $(ECO_SYMMETRIC_ENV) HANDOFF_SDC=$< HANDOFF_NETLIST=$(ECO_SYMMETRIC_HANDOFF)/scene_convolver.v \
		$(TIMER) flow/common/sdc_check.tcl > $(HANDOFF_LOGS)/$(ECO_SYMMETRIC)_$*.log 2>&1 \
		|| { tail -n 5 $(HANDOFF_LOGS)/$(ECO_SYMMETRIC)_$*.log; exit 1; }
	@grep -h "^handoff:" $(HANDOFF_LOGS)/$(ECO_SYMMETRIC)_$*.log
	@cp $< $@
$(ECO_SYMMETRIC_HANDOFF)/manifest.txt: $(ECO_SYMMETRIC_HANDOFF_FILES) flow/common/manifest.tcl FORCE
	@tclsh flow/common/manifest.tcl scene_convolver $(ECO_SYMMETRIC_HANDOFF) "release 2.1, symmetric output range"
eco-symmetric-views: $(ECO_SYMMETRIC_DIR)/views/scene_convolver.lef \
	$(foreach corner,slow typical fast,$(ECO_SYMMETRIC_DIR)/views/scene_convolver_$(corner).lib)
eco-symmetric-handoff: eco-symmetric-gds eco-symmetric-views \
	$(foreach mode,func shift,$(ECO_SYMMETRIC_DIR)/handoff/scene_convolver_$(mode).sdc) \
	$(ECO_SYMMETRIC_HANDOFF)/manifest.txt
.PHONY: eco-symmetric-views

# make handoff writes the changed top's folder beside release 2.0's
handoff: eco-symmetric-handoff
