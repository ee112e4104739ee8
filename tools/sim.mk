# Simulator: four-state run of the bench, and scan shift of a level's stitched netlist
# Included from tools.mk ahead of the levels, so the scan rules take the level from the target.

SIM_TOOL := poppy
SIM = $(SIM_TOOL) sim
SIM_SEED ?= 1
SIM_OUT = $(BUILD)/sim

# Four-state run of the top's bench: once both resets have acted no control output may be
# unknown, which the bench itself checks
XPROP_JSON ?= designs/scene_convolver.json
XPROP_BENCH ?= scene_convolver_tb
XPROP_TEST ?= core_reset
XPROP_OUT ?= $(SIM_OUT)/xprop

# Fault for the demonstration: the control port's read response valid loses its reset
XPROP_FAULT_FILE := control_port.sv
XPROP_FAULT_LINE := read_response_valid  <= 1'b0;

# run_bench: option file, log
define run_bench
$(SIM) -f $(1) --top $(XPROP_BENCH) --seed $(SIM_SEED) +test=$(XPROP_TEST) > $(2) 2>&1
endef

# The same run with the strip's design file, at its table depth of 64 words
.PHONY: xprop xprop-fault xprop-strip
xprop-strip:
	@$(MAKE) --no-print-directory xprop XPROP_JSON=designs/scene_convolver_strip.json XPROP_OUT=$(SIM_OUT)/xprop_strip

xprop:
	@echo "four-state run of $(XPROP_BENCH), test $(XPROP_TEST)"
	@mkdir -p $(XPROP_OUT)
	@tclsh tools/sim_files.tcl bench $(XPROP_JSON) > $(XPROP_OUT)/files.f
	@$(call run_bench,$(XPROP_OUT)/files.f,$(XPROP_OUT)/run.log); status=$$?; \
		last=$$(tail -n 1 $(XPROP_OUT)/run.log); echo "xprop: $$last"; \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
			grep -m 10 "ERROR\|error" $(XPROP_OUT)/run.log; exit 1; fi

xprop-fault:
	@echo "four-state run of $(XPROP_BENCH) on RTL whose $(XPROP_FAULT_FILE) lost a reset, which must fail"
	@rm -rf $(SIM_OUT)/xprop_fault
	@mkdir -p $(SIM_OUT)/xprop_fault
	@cp -r rtl $(SIM_OUT)/xprop_fault/rtl
	@sed -i "0,/$(XPROP_FAULT_LINE)/{//d}" $(SIM_OUT)/xprop_fault/rtl/$(XPROP_FAULT_FILE)
	@if cmp -s rtl/$(XPROP_FAULT_FILE) $(SIM_OUT)/xprop_fault/rtl/$(XPROP_FAULT_FILE); then \
		echo "xprop-fault: the reset was not removed"; exit 1; fi
	@tclsh tools/sim_files.tcl bench $(XPROP_JSON) $(SIM_OUT)/xprop_fault/rtl > $(SIM_OUT)/xprop_fault/files.f
	@$(call run_bench,$(SIM_OUT)/xprop_fault/files.f,$(SIM_OUT)/xprop_fault/run.log); \
		if [ "$$(tail -n 1 $(SIM_OUT)/xprop_fault/run.log)" = "BENCH PASS" ]; then \
			echo "xprop-fault: the bench passed the changed RTL"; exit 1; fi; \
		grep -m 1 "unknown control output" $(SIM_OUT)/xprop_fault/run.log \
			|| { echo "xprop-fault: the bench failed without an unknown control output"; exit 1; }; \
		echo "xprop-fault: caught"

# Scan shift of a level's netlist at SCAN_STAGE with the kit's cell models. Specify blocks are
# off, so every cell is without delay. The netlists of hardened blocks below the level, and the
# kit models of its SRAMs, come along.
SCAN_STAGE ?= 9_place
SCAN_CELLS ?= sg13g2_sdf*
KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
scan_blocks = $(filter $(LEVELS),$(shell tclsh tools/sim_files.tcl blocks $($(1)_JSON)))
scan_netlists = $(BUILD)/$(1)/scan/netlist.v $(foreach block,$(call scan_blocks,$(1)),$(BUILD)/$(block)/scan/netlist.v)

# Netlist of a stage, written by the layout tool: name, settings, stage
define scan_netlist
@echo "$(1): netlist of $(3) for the scan shift"
@mkdir -p $(@D)
@env $(2) NETLIST_STAGE=$(3) NETLIST_FILE=$@ $(LAYOUT) flow/common/netlist.tcl \
	> $(@D)/netlist.log 2>&1 || { tail -n 30 $(@D)/netlist.log; exit 1; }
endef

$(BUILD)/%/scan/netlist.v: $(BUILD)/%/$(SCAN_STAGE).odb flow/common/netlist.tcl
	$(call scan_netlist,$*,$($*_ENV),$(SCAN_STAGE))

# run_scan: level, its netlist, folder
define run_scan
rm -f $(3)/shift.log && \
tclsh tb/scan_harness.tcl $($(1)_JSON) '$(SCAN_CELLS)' $(3)/harness.sv $(2) \
	$(wordlist 2,999,$(call scan_netlists,$(1))) > $(3)/harness.log && \
{ tclsh tools/sim_files.tcl macros $($(1)_JSON) && printf '%s\n' $(KIT_CELL_MODELS) \
	$(wordlist 2,999,$(call scan_netlists,$(1))) $(2) $(3)/harness.sv tb/scan_shift_tb.sv; } > $(3)/files.f && \
$(SIM) -nospecify -f $(3)/files.f --top scan_shift_tb --seed $(SIM_SEED) > $(3)/shift.log 2>&1
endef

# scan_shift: name, level, its netlist, folder, stage
define scan_shift
@echo "$(1): scan shift of $(5)"
@$(call run_scan,$(2),$(3),$(4)); status=$$?; \
	cat $(4)/harness.log; grep -s "^chain\|^SCAN\|ERROR\|rror" $(4)/shift.log; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(4)/shift.log | grep -q "^SCAN PASS"; then exit 1; fi
endef

%-scan-sim: $(BUILD)/%/scan/netlist.v
	@for block in $(call scan_blocks,$*); do \
		$(MAKE) --no-print-directory $(BUILD)/$$block/scan/netlist.v || exit 1; done
	$(call scan_shift,$*,$*,$<,$(BUILD)/$*/scan,$(SCAN_STAGE))

# The same shift through a copy of the netlist in which the first scan input pin is tied low
%-scan-sim-fault: $(BUILD)/%/scan/netlist.v
	@for block in $(call scan_blocks,$*); do \
		$(MAKE) --no-print-directory $(BUILD)/$$block/scan/netlist.v || exit 1; done
	@echo "$*: scan shift of a copy of $(SCAN_STAGE) with one chain broken, which must fail"
	@mkdir -p $(BUILD)/$*/scan_fault
	@awk '!done && sub(/\.SCD\([^)]*\)/, ".SCD(1\047b0)") {done = 1} {print}' $< > $(BUILD)/$*/scan_fault/netlist.v
	@if cmp -s $< $(BUILD)/$*/scan_fault/netlist.v; then echo "$*: no scan input pin to tie"; exit 1; fi
	@$(call run_scan,$*,$(BUILD)/$*/scan_fault/netlist.v,$(BUILD)/$*/scan_fault); status=$$?; \
		if [ $$status -eq 0 ] || ! tail -n 1 $(BUILD)/$*/scan_fault/shift.log | grep -q "^SCAN FAIL"; then \
			cat $(BUILD)/$*/scan_fault/harness.log; echo "$*: the scan shift did not fail on a broken chain"; exit 1; fi; \
		grep "^chain\|ERROR" $(BUILD)/$*/scan_fault/shift.log; echo "$*: broken chain caught"
