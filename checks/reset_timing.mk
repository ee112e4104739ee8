# Reset assertion through the registers' clear and preset arcs, both levels at slow and fast

include tools/timer.mk

RESET_TIMING_OUT := $(BUILD)/timing_checks/reset_timing
RESET_TIMING_CORNERS := slow fast
RESET_TIMING_INPUTS := $(foreach level,scatter_tile scene_convolver,$(BUILD)/$(level)/handoff/$(level)_func.sdc) \
	$(foreach corner,$(RESET_TIMING_CORNERS),$(BUILD)/scatter_tile/views/scatter_tile_$(corner).lib)

# Resets of each level. The tile hands the outputs that its reset reaches to the top, whose
# session checks their receivers, so the tile runs first at each corner.
scatter_tile_RESETS := rst_n
scatter_tile_RESET_OUTPUTS := level_above
scene_convolver_RESETS := rst_n cfg_rst_n
scene_convolver_RESET_OUTPUTS := budgets

.PHONY: reset-timing reset-timing-fault

# One session: level, output folder, corner, further settings and, for a changed level, its build
# folder
reset_timing = env LEVEL_SETTINGS=$($(1)_SETTINGS) BUILD_DIR=$(or $(5),$(BUILD)/$(1)) CHECK_OUT=$(2) RESET_CORNER=$(3) \
	RESET_PORTS="$($(1)_RESETS)" RESET_OUTPUTS=$($(1)_RESET_OUTPUTS) $(4) $(TIMER) checks/reset_timing.tcl

# A session with its verdict lines: level, output folder, corner and the level's build folder
define reset_timing_session
rm -f $(2)/$(1)_$(3).boundary; \
$(call reset_timing,$(1),$(2),$(3),,$(4)) > $(2)/$(1)_$(3).log 2>&1 || failed=1; \
grep -h "^PASS\|^FAIL\|^failing \|^reset timing: .* reaches \|^reset timing: .* passed, " $(2)/$(1)_$(3).log; \
grep -q "^reset timing: $(1) $(3), .* passed, " $(2)/$(1)_$(3).log \
	|| { tail -n 5 $(2)/$(1)_$(3).log; echo "reset timing: $(1) $(3), the session did not end"; failed=1; };
endef

reset-timing: $(RESET_TIMING_INPUTS)
	@mkdir -p $(RESET_TIMING_OUT)
	@failed=0; \
	$(foreach corner,$(RESET_TIMING_CORNERS),$(foreach level,scatter_tile scene_convolver,$(call reset_timing_session,$(level),$(RESET_TIMING_OUT),$(corner)))) \
	exit $$failed

# The check is seen to fail on the tile's constraints with rst_n arriving 6.0 ns after the
# clock edge instead of 3.0 ns
RESET_TIMING_FAULT_OUT := $(RESET_TIMING_OUT)/fault
RESET_TIMING_FAULT_SDC := $(RESET_TIMING_FAULT_OUT)/scatter_tile_late_reset.sdc
reset-timing-fault: $(RESET_TIMING_INPUTS)
	@mkdir -p $(RESET_TIMING_FAULT_OUT)
	@sed '/ -max .*\[get_ports {rst_n}\]$$/s/^set_input_delay [0-9.]* /set_input_delay 6.0000 /' \
		$(BUILD)/scatter_tile/handoff/scatter_tile_func.sdc > $(RESET_TIMING_FAULT_SDC)
	@grep -q "^set_input_delay 6.0000 .* -max .*\[get_ports {rst_n}\]$$" $(RESET_TIMING_FAULT_SDC) \
		|| { echo "reset timing fault: no rst_n input delay to raise"; exit 1; }
	@if $(call reset_timing,scatter_tile,$(RESET_TIMING_FAULT_OUT),slow,RESET_SDC=$(RESET_TIMING_FAULT_SDC)) \
		> $(RESET_TIMING_FAULT_OUT)/scatter_tile_slow.log 2>&1; then \
		echo "reset timing fault: the check passed rst_n at 6.0 ns"; exit 1; \
	fi
	@grep -h "^FAIL" $(RESET_TIMING_FAULT_OUT)/scatter_tile_slow.log
	@grep -q "^FAIL  scatter_tile rst_n setup slow: worst -[0-9.]* ns at .*, through .*/RESET_B, " \
		$(RESET_TIMING_FAULT_OUT)/scatter_tile_slow.log \
		|| { echo "reset timing fault: the check failed without naming a path through a clear pin"; exit 1; }
	@echo "reset timing fault: caught at rst_n setup through a clear pin"
