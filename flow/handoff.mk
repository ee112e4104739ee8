# Hand-off folder of each level: GDS, abstract, Liberty, netlists, SPEF, SDC and a manifest

HANDOFF_RELEASE := release 8.0

ifndef TIMER
include tools/timer.mk
endif

HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func func_150 shift

define handoff_rules
$(1)_HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$($(1)_DESIGN)_$(corner).spef)
$(1)_HANDOFF_LIB := $(foreach corner,$(HANDOFF_CORNERS),$($(1)_DESIGN)_$(corner).lib)
$(1)_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$($(1)_DESIGN)_$(mode).sdc)
$(1)_HANDOFF_FILES := $$(addprefix $(HANDOFF_OUT)/$(1)/,$($(1)_DESIGN).gds $($(1)_DESIGN).lef $$($(1)_HANDOFF_LIB) \
	$($(1)_DESIGN).v $($(1)_DESIGN)_supplies.v $$($(1)_HANDOFF_SPEF) $$($(1)_HANDOFF_SDC))

# The main mode's session also writes the netlists and the parasitics
$$(addprefix $(BUILD)/$(1)/handoff/,$($(1)_DESIGN).v $($(1)_DESIGN)_supplies.v $$($(1)_HANDOFF_SPEF)): $(BUILD)/$(1)/handoff/$($(1)_DESIGN)_func.sdc
	@test -f $$@ || { echo "$$@ was not written"; exit 1; }

# Copies of the layout and the views
$(HANDOFF_OUT)/$(1)/$($(1)_DESIGN).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	@cp $$< $$@
$$(addprefix $(HANDOFF_OUT)/$(1)/,$($(1)_DESIGN).lef $$($(1)_HANDOFF_LIB)): $(HANDOFF_OUT)/$(1)/%: $(BUILD)/$(1)/views/%
	@mkdir -p $$(@D)
	@cp $$< $$@
$$(addprefix $(HANDOFF_OUT)/$(1)/,$($(1)_DESIGN).v $($(1)_DESIGN)_supplies.v $$($(1)_HANDOFF_SPEF)): $(HANDOFF_OUT)/$(1)/%: $(BUILD)/$(1)/handoff/%
	@mkdir -p $$(@D)
	@cp $$< $$@

# Constraints, copied only when they stand alone and read cleanly with the netlist and Liberty
$$(addprefix $(HANDOFF_OUT)/$(1)/,$$($(1)_HANDOFF_SDC)): $(HANDOFF_OUT)/$(1)/%.sdc: $(BUILD)/$(1)/handoff/%.sdc \
		$(HANDOFF_OUT)/$(1)/$($(1)_DESIGN).v flow/common/sdc_check.tcl $$($(1)_SETTINGS)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)
	@env LEVEL_SETTINGS=$$($(1)_SETTINGS) BUILD_DIR=$(BUILD)/$(1) HANDOFF_SDC=$$< HANDOFF_NETLIST=$(HANDOFF_OUT)/$(1)/$($(1)_DESIGN).v \
		$(TIMER) flow/common/sdc_check.tcl > $(HANDOFF_LOGS)/$(1)/$$*.log 2>&1 \
		|| { tail -n 5 $(HANDOFF_LOGS)/$(1)/$$*.log; exit 1; }
	@grep -h "^handoff:" $(HANDOFF_LOGS)/$(1)/$$*.log
	@cp $$< $$@

# The manifest is written on every run, so that it names the commit of the checkout
$(HANDOFF_OUT)/$(1)/manifest.txt: $$($(1)_HANDOFF_FILES) flow/common/manifest.tcl FORCE
	@tclsh flow/common/manifest.tcl $(1) $(HANDOFF_OUT)/$(1) "$(HANDOFF_RELEASE)" $($(1)_DESIGN) "$$($(1)_DEFINES)"

.PHONY: $(1)-handoff-folder
$(1)-handoff-folder: $(HANDOFF_OUT)/$(1)/manifest.txt
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff handoff-sdc-fault
handoff: $(foreach level,$(LEVELS),$(level)-handoff-folder)

# The SDC check is seen to fail on three copies of the tile's constraints: one that sources a
# script, one that reads a file of this machine, and one that names a port the netlist lacks
HANDOFF_FAULT_OUT := $(HANDOFF_OUT)/sdc_faults
HANDOFF_FAULT_SDC := $(BUILD)/scatter_tile/handoff/scatter_tile_func.sdc
handoff-sdc-fault: $(HANDOFF_FAULT_SDC) $(HANDOFF_OUT)/scatter_tile/scatter_tile.v
	@mkdir -p $(HANDOFF_FAULT_OUT)
	@{ cat $(HANDOFF_FAULT_SDC); echo "source /opt/signoff/sdc.tcl"; } > $(HANDOFF_FAULT_OUT)/source_line.sdc
	@{ cat $(HANDOFF_FAULT_SDC); echo "set helper [file exists /opt/signoff/sdc.tcl]"; } > $(HANDOFF_FAULT_OUT)/file_path.sdc
	@{ cat $(HANDOFF_FAULT_SDC); echo "set_load 0.01 [get_ports no_such_port]"; } > $(HANDOFF_FAULT_OUT)/unknown_port.sdc
	@for fault in "source_line:sources a script" "file_path:names a file" "unknown_port:port 'no_such_port' not found"; do \
		name=$${fault%%:*}; message=$${fault#*:}; log=$(HANDOFF_FAULT_OUT)/$$name.log; \
		if env LEVEL_SETTINGS=$(scatter_tile_SETTINGS) BUILD_DIR=$(BUILD)/scatter_tile \
			HANDOFF_SDC=$(HANDOFF_FAULT_OUT)/$$name.sdc HANDOFF_NETLIST=$(HANDOFF_OUT)/scatter_tile/scatter_tile.v \
			$(TIMER) flow/common/sdc_check.tcl > $$log 2>&1; then \
			echo "handoff fault $$name: the check passed a bad SDC"; exit 1; \
		fi; \
		grep -q "$$message" $$log || { tail -n 5 $$log; echo "handoff fault $$name: the check failed without the reason"; exit 1; }; \
		grep -h "^handoff:\|^Error:" $$log; \
		echo "handoff fault $$name: caught ($$message)"; \
	done
