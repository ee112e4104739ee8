# Equivalence of each level's last layout netlist with its RTL: gatesyn ref writes the reference,
# eqcheck proves the netlist against it with the inner stages of synthesis as hints.
# Included after the levels' own rules, since it adds to each of them.

EQUIV_STAGE ?= 6_global_place
EQUIV_WALL_S ?= 300
EQUIV_MEMORY_GB ?= 8

# Fault for the demonstration: the first AND gate that reads a net of the pattern becomes an OR
EQUIV_FAULT_GATES := sg13g2_and2_1 sg13g2_or2_1
scatter_tile_EQUIV_FAULT_NET := *u_lane.coef_*

define equiv_rules
$(1)_EQUIV_ENV = $$($(1)_ENV) EQUIV_STAGE=$(EQUIV_STAGE) EQUIV_JSON=$$($(1)_JSON) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	EQUIV_MEMORY_GB=$(EQUIV_MEMORY_GB) EQUIV_REMOVED_PORTS="$$($(1)_EQUIV_REMOVED_PORTS)"

# Netlist of the last stage, written by the layout tool
$(BUILD)/$(1)/$(EQUIV_STAGE)_equiv.v: $$(call stamp,$(BUILD)/$(1)/$(EQUIV_STAGE).odb flow/common/netlist.tcl tools/equiv.mk $(COMMON_SCRIPTS) $$($(1)_LEVEL_FILES))
	@echo "$(1): netlist of $(EQUIV_STAGE)"
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@env $$($(1)_ENV) NETLIST_STAGE=$(EQUIV_STAGE) NETLIST_FILE=$$@ NETLIST_REMOVED_PORTS="$$($(1)_EQUIV_REMOVED_PORTS)" \
		$(LAYOUT) flow/common/netlist.tcl > $(BUILD)/$(1)/logs/equiv_netlist.log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/logs/equiv_netlist.log; exit 1; }

# The proof runs on every call, since it takes seconds
.PHONY: $(1)-equiv $(1)-equiv-fault
$(1)-equiv: $(BUILD)/$(1)/$(EQUIV_STAGE)_equiv.v $(BUILD)/$(1)/synth.v
	@echo "$(1): equivalence of $(EQUIV_STAGE) with the RTL"
	@env $$($(1)_EQUIV_ENV) tclsh tools/equiv.tcl check

# A copy of the netlist with one gate changed must fail the proof
$(1)-equiv-fault: $(BUILD)/$(1)/$(EQUIV_STAGE)_equiv.v $(BUILD)/$(1)/synth.v
	@echo "$(1): equivalence of a changed copy of $(EQUIV_STAGE), which must fail"
	@env $$($(1)_EQUIV_ENV) EQUIV_FAULT="$(EQUIV_FAULT_GATES) $$(or $$($(1)_EQUIV_FAULT_NET),*)" tclsh tools/equiv.tcl fault
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# The L's synthesized netlist against release 6.0's. Synthesis makes the release's netlist again
# from its RTL, taken from git, with today's script, which differs from the release's only in
# reading defines, and the L has none.
EQUIV_RELEASE := 0d831ba
EQUIV_RELEASE_NAME := 6.0
EQUIV_RELEASE_DIR := $(BUILD)/scene_convolver/release_$(EQUIV_RELEASE_NAME)

$(EQUIV_RELEASE_DIR)/synth.v: $(call stamp,tools/equiv.mk $(SYNTH_SCRIPT) $(scene_convolver_SETTINGS) $(scene_convolver_BLOCK_LIBS))
	@echo "scene_convolver: synthesis of release $(EQUIV_RELEASE_NAME) ($(EQUIV_RELEASE))"
	@rm -rf $(@D)
	@mkdir -p $(@D)/source $(@D)/logs
	@git archive $(EQUIV_RELEASE) rtl designs/scene_convolver.json | tar -x -C $(@D)/source
	@tclsh flow/common/design_files.tcl $(@D)/source/designs/scene_convolver.json | sed 's#^#$(@D)/source/#' > $(@D)/rtl_files.txt
	@env $(scene_convolver_ENV) BUILD_DIR=$(@D) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports RTL_LIST=$(@D)/rtl_files.txt \
		RTL_INC="" RTL_DEFINES="" SYNTH_BLACKBOXES="$(scene_convolver_BLACKBOXES)" SYNTH_BLOCK_LIBS="$(scene_convolver_BLOCK_LIBS)" \
		$(SYNTH) > $(@D)/logs/1_synth.log 2>&1 || { tail -n 30 $(@D)/logs/1_synth.log; exit 1; }

.PHONY: scene_convolver-equiv-release scene_convolver-equiv-release-fault
scene_convolver-equiv-release: $(EQUIV_RELEASE_DIR)/synth.v $(BUILD)/scene_convolver/synth.v
	@echo "scene_convolver: synthesized netlist against release $(EQUIV_RELEASE_NAME)'s"
	@env $(scene_convolver_EQUIV_ENV) EQUIV_RELEASE_NETLIST=$< tclsh tools/equiv.tcl release

# A copy of today's netlist with one gate changed must fail against the release's
scene_convolver-equiv-release-fault: $(EQUIV_RELEASE_DIR)/synth.v $(BUILD)/scene_convolver/synth.v
	@echo "scene_convolver: changed copy of the synthesized netlist against release $(EQUIV_RELEASE_NAME)'s, which must fail"
	@env $(scene_convolver_EQUIV_ENV) EQUIV_RELEASE_NETLIST=$< EQUIV_FAULT="$(EQUIV_FAULT_GATES) *" tclsh tools/equiv.tcl release-fault
