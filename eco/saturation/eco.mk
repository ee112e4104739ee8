# Release 1.1: the SATURATED flag as a change on release 1.0's routed top level
#
# The patches go onto a copy of the released sources; rtl/, tb/ and doc/ stay as they are, so
# that the release 1.0 databases still build from them.

ECO_SATURATION := scene_convolver_saturation
ECO_SATURATION_SRC := $(BUILD)/eco/saturation/src
ECO_SATURATION_DIR := $(BUILD)/scene_convolver/eco_saturation
ECO_SATURATION_PATCHES := $(wildcard eco/saturation/*.patch)
ECO_SATURATION_ENV = LEVEL_SETTINGS=$(scene_convolver_SETTINGS) BUILD_DIR=$(ECO_SATURATION_DIR) NUM_THREADS=$(NUM_THREADS)
ECO_SATURATION_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: eco-saturation-src eco-saturation-synth eco-saturation eco-saturation-gds eco-saturation-handoff

# Patched copy of the sources, and its design file with the copy's paths
$(ECO_SATURATION_SRC)/scene_convolver.json: $(call stamp,$(ECO_SATURATION_PATCHES) eco/saturation/bench_tests.txt designs/scene_convolver.json \
		$(wildcard rtl/*.sv tb/*.sv doc/*.rst))
	@echo "$(ECO_SATURATION): patched sources"
	@rm -rf $(ECO_SATURATION_SRC)
	@mkdir -p $(ECO_SATURATION_SRC)
	@cp -r rtl tb doc $(ECO_SATURATION_SRC)/
	@for patch in $(ECO_SATURATION_PATCHES); do \
		patch -s -p1 -d $(ECO_SATURATION_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@sed -e 's#"\(rtl\|tb\|doc\)/#"$(ECO_SATURATION_SRC)/\1/#' designs/scene_convolver.json > $@.new
	@if [ -f eco/saturation/bench_tests.txt ]; then \
		python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); d["bench"]["plusargs"]+= [l.strip() for l in open(sys.argv[2]) if l.strip() and not l.startswith("#")]; json.dump(d,open(sys.argv[1],"w"),indent=1)' \
			$@.new eco/saturation/bench_tests.txt; \
	fi
	@mv $@.new $@
eco-saturation-src: $(ECO_SATURATION_SRC)/scene_convolver.json

# Synthesis of the patched RTL, which equivalence compares the changed layout with
$(ECO_SATURATION_DIR)/synth.v: $(ECO_SATURATION_SRC)/scene_convolver.json $(call stamp,$(SYNTH_SCRIPT) tools/tools.mk \
		$(scene_convolver_LEVEL_FILES) $(scene_convolver_BLOCK_LIBS))
	@echo "$(ECO_SATURATION): synthesis of the patched RTL"
	@mkdir -p $(ECO_SATURATION_DIR)/logs
	@tclsh flow/common/design_files.tcl $< > $(ECO_SATURATION_DIR)/rtl_files.txt
	@env $(ECO_SATURATION_ENV) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_SATURATION_DIR)/reports \
		RTL_LIST=$(ECO_SATURATION_DIR)/rtl_files.txt RTL_INC="" SYNTH_BLACKBOXES="$(scene_convolver_BLACKBOXES)" \
		SYNTH_BLOCK_LIBS="$(scene_convolver_BLOCK_LIBS)" $(SYNTH) > $(ECO_SATURATION_DIR)/logs/1_synth.log 2>&1 \
		|| { tail -n 30 $(ECO_SATURATION_DIR)/logs/1_synth.log; exit 1; }
	@sed -n '2,4p' $(ECO_SATURATION_DIR)/reports/synth_results.txt
eco-saturation-synth: $(ECO_SATURATION_DIR)/synth.v

# Nets of the released netlist that the change connects to, found by their function
$(ECO_SATURATION_DIR)/found_nets.tcl: $(BUILD)/scene_convolver/handoff/scene_convolver.v \
		$(call stamp,eco/saturation/find_nets.py)
	@mkdir -p $(ECO_SATURATION_DIR)/logs
	@python3 eco/saturation/find_nets.py $< $(ECO_SATURATION_LIBERTY) $@ > $(ECO_SATURATION_DIR)/logs/find_nets.log 2>&1 \
		|| { cat $(ECO_SATURATION_DIR)/logs/find_nets.log; exit 1; }
	@grep -h "^find_nets:" $(ECO_SATURATION_DIR)/logs/find_nets.log

# The change on release 1.0's final database
$(ECO_SATURATION_DIR)/final.odb: $(BUILD)/scene_convolver/final.odb $(ECO_SATURATION_DIR)/found_nets.tcl \
		$(call stamp,eco/saturation/layout.tcl $(COMMON_SCRIPTS) $(ROUTED_SCRIPTS) $(scene_convolver_LEVEL_FILES))
	@echo "$(ECO_SATURATION): change on the released layout"
	@mkdir -p $(ECO_SATURATION_DIR)/logs
	@env $(ECO_SATURATION_ENV) ECO_START=$< ECO_NETS=$(ECO_SATURATION_DIR)/found_nets.tcl \
		$(LAYOUT) eco/saturation/layout.tcl > $(ECO_SATURATION_DIR)/logs/eco.log 2>&1 \
		|| { tail -n 30 $(ECO_SATURATION_DIR)/logs/eco.log; exit 1; }
	@grep -h "^eco:\|^timing:" $(ECO_SATURATION_DIR)/logs/eco.log
$(ECO_SATURATION_DIR)/final.def: $(ECO_SATURATION_DIR)/final.odb
	@test -f $@ || { echo "$@ was not written"; exit 1; }
eco-saturation: $(ECO_SATURATION_DIR)/final.def

$(ECO_SATURATION_DIR)/final.gds: $(call stamp,$(ECO_SATURATION_DIR)/final.def flow/common/gds.py $(scene_convolver_SETTINGS))
	@echo "$(ECO_SATURATION): GDS"
	@env $(ECO_SATURATION_ENV) GDS_DEF=$(ECO_SATURATION_DIR)/final.def GDS_FILE=$@ \
		$(STREAM) flow/common/gds.py > $(ECO_SATURATION_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(ECO_SATURATION_DIR)/logs/gds.log; exit 1; }
	@grep -h "^gds:" $(ECO_SATURATION_DIR)/logs/gds.log
eco-saturation-gds: $(ECO_SATURATION_DIR)/final.gds

# Views and hand-off constraints of the changed top, one session a corner or mode
$(foreach corner,slow typical fast,$(ECO_SATURATION_DIR)/views/scene_convolver_$(corner).lib): \
		$(ECO_SATURATION_DIR)/views/scene_convolver_%.lib: $(call stamp,$(ECO_SATURATION_DIR)/final.odb \
		flow/common/views.tcl flow/common/parasitics.tcl $(COMMON_SCRIPTS) $(scene_convolver_LEVEL_FILES))
	@echo "$(ECO_SATURATION): $* view"
	@env $(ECO_SATURATION_ENV) VIEW_CORNER=$* $(LAYOUT) flow/common/views.tcl > $(ECO_SATURATION_DIR)/logs/views_$*.log 2>&1 \
		|| { tail -n 30 $(ECO_SATURATION_DIR)/logs/views_$*.log; exit 1; }
	@grep -h "^views:" $(ECO_SATURATION_DIR)/logs/views_$*.log
$(ECO_SATURATION_DIR)/views/scene_convolver.lef: $(ECO_SATURATION_DIR)/views/scene_convolver_slow.lib
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# The change's constraints refer the port budgets to the register that its own timing run takes,
# the one nearest the mean arrival at slow and fast together. Release 1.0's hand-off chose at
# slow alone, and with the saturation mark's register added that choice moved to a register
# 63 ps off the mean at fast (run record of the change).
$(ECO_SATURATION_DIR)/handoff/scene_convolver_%.sdc: $(call stamp,$(ECO_SATURATION_DIR)/final.odb \
		flow/common/handoff.tcl flow/common/parasitics.tcl $(COMMON_SCRIPTS) $(scene_convolver_LEVEL_FILES))
	@echo "$(ECO_SATURATION): $* hand-off"
	@env $(ECO_SATURATION_ENV) HANDOFF_MODE=$* HANDOFF_REFERENCE=layout $(LAYOUT) flow/common/handoff.tcl > $(ECO_SATURATION_DIR)/logs/handoff_$*.log 2>&1 \
		|| { tail -n 30 $(ECO_SATURATION_DIR)/logs/handoff_$*.log; exit 1; }
	@grep -h "^handoff:" $(ECO_SATURATION_DIR)/logs/handoff_$*.log
$(addprefix $(ECO_SATURATION_DIR)/handoff/,scene_convolver.v scene_convolver_supplies.v \
		$(foreach corner,slow typical fast,scene_convolver_$(corner).spef)): $(ECO_SATURATION_DIR)/handoff/scene_convolver_func.sdc
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# Masks that differ from release 1.0's GDS
$(ECO_SATURATION_DIR)/changed_masks.txt: $(BUILD)/scene_convolver/final.gds $(ECO_SATURATION_DIR)/final.gds \
		$(call stamp,eco/saturation/masks.py)
	@env MASKS_BEFORE=$(BUILD)/scene_convolver/final.gds MASKS_AFTER=$(ECO_SATURATION_DIR)/final.gds \
		MASKS_TOP=scene_convolver MASKS_OUT=$@ $(STREAM) eco/saturation/masks.py > $(ECO_SATURATION_DIR)/logs/masks.log 2>&1 \
		|| { tail -n 10 $(ECO_SATURATION_DIR)/logs/masks.log; exit 1; }
	@grep -h "^masks:" $(ECO_SATURATION_DIR)/logs/masks.log
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# Hand-off folder of the changed top: the same files as release 1.0's, the list of changed masks
# and the change log, with a manifest
ECO_SATURATION_HANDOFF := $(HANDOFF_OUT)/$(ECO_SATURATION)
ECO_SATURATION_HANDOFF_FILES := $(addprefix $(ECO_SATURATION_HANDOFF)/,scene_convolver.gds scene_convolver.lef \
	$(foreach corner,slow typical fast,scene_convolver_$(corner).lib scene_convolver_$(corner).spef) \
	scene_convolver.v scene_convolver_supplies.v scene_convolver_func.sdc scene_convolver_shift.sdc \
	changed_masks.txt eco_changes.txt)
$(ECO_SATURATION_HANDOFF)/scene_convolver.gds: $(ECO_SATURATION_DIR)/final.gds
	@mkdir -p $(@D)
	@cp $< $@
$(addprefix $(ECO_SATURATION_HANDOFF)/,scene_convolver.lef $(foreach corner,slow typical fast,scene_convolver_$(corner).lib)): \
		$(ECO_SATURATION_HANDOFF)/%: $(ECO_SATURATION_DIR)/views/%
	@mkdir -p $(@D)
	@cp $< $@
$(addprefix $(ECO_SATURATION_HANDOFF)/,scene_convolver.v scene_convolver_supplies.v \
		$(foreach corner,slow typical fast,scene_convolver_$(corner).spef)): $(ECO_SATURATION_HANDOFF)/%: $(ECO_SATURATION_DIR)/handoff/%
	@mkdir -p $(@D)
	@cp $< $@
$(ECO_SATURATION_HANDOFF)/changed_masks.txt: $(ECO_SATURATION_DIR)/changed_masks.txt
	@mkdir -p $(@D)
	@cp $< $@
$(ECO_SATURATION_HANDOFF)/eco_changes.txt: $(ECO_SATURATION_DIR)/final.odb
	@mkdir -p $(@D)
	@cp $(ECO_SATURATION_DIR)/reports/eco_saturation.changes.txt $@
$(ECO_SATURATION_HANDOFF)/scene_convolver_%.sdc: $(ECO_SATURATION_DIR)/handoff/scene_convolver_%.sdc \
		$(ECO_SATURATION_HANDOFF)/scene_convolver.v flow/common/sdc_check.tcl $(scene_convolver_SETTINGS)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@env $(ECO_SATURATION_ENV) HANDOFF_SDC=$< HANDOFF_NETLIST=$(ECO_SATURATION_HANDOFF)/scene_convolver.v \
		$(TIMER) flow/common/sdc_check.tcl > $(HANDOFF_LOGS)/$(ECO_SATURATION)_$*.log 2>&1 \
		|| { tail -n 5 $(HANDOFF_LOGS)/$(ECO_SATURATION)_$*.log; exit 1; }
	@grep -h "^handoff:" $(HANDOFF_LOGS)/$(ECO_SATURATION)_$*.log
	@cp $< $@
$(ECO_SATURATION_HANDOFF)/manifest.txt: $(ECO_SATURATION_HANDOFF_FILES) flow/common/manifest.tcl FORCE
	@tclsh flow/common/manifest.tcl scene_convolver $(ECO_SATURATION_HANDOFF) "release 1.1 change (EVENTS.SATURATED)"
eco-saturation-views: $(ECO_SATURATION_DIR)/views/scene_convolver.lef \
	$(foreach corner,slow typical fast,$(ECO_SATURATION_DIR)/views/scene_convolver_$(corner).lib)
eco-saturation-handoff: eco-saturation-gds eco-saturation-views \
	$(foreach mode,func shift,$(ECO_SATURATION_DIR)/handoff/scene_convolver_$(mode).sdc) \
	$(ECO_SATURATION_HANDOFF)/manifest.txt
.PHONY: eco-saturation-views

# make handoff writes the changed top's folder beside release 1.0's
handoff: eco-saturation-handoff

# The fifth approach, judged without a layout: the output register's slack at slow with a long
# branch on each ungated saturation term (run record of the change)
.PHONY: eco-saturation-tap-load
ECO_SATURATION_TAPS := _06975_ _06905_ _06966_ _06967_ _06968_ _06934_ _07096_ _07090_
eco-saturation-tap-load: $(BUILD)/scene_convolver/handoff/scene_convolver_func.sdc
	@mkdir -p $(ECO_SATURATION_DIR)/logs
	@for net in $(ECO_SATURATION_TAPS); do \
		env LEVEL_SETTINGS=$(scene_convolver_SETTINGS) BUILD_DIR=$(BUILD)/scene_convolver \
			TAP_HANDOFF=$(BUILD)/scene_convolver/handoff TAP_NET=$$net $(TIMER) eco/saturation/tap_load.tcl \
			> $(ECO_SATURATION_DIR)/logs/tap_load_$$net.log 2>&1 || { tail -n 10 $(ECO_SATURATION_DIR)/logs/tap_load_$$net.log; exit 1; }; \
		grep -h "^tap load:" $(ECO_SATURATION_DIR)/logs/tap_load_$$net.log || exit 1; \
	done
