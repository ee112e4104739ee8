# Reset assertion through the registers' clear and preset arcs of the tile, each top level and
# each top level flat, at every corner and in every mode

include tools/timer.mk

RESET_TIMING_OUT := $(BUILD)/timing_checks/reset_timing
RESET_TIMING_CORNERS := slow typical fast
RESET_TIMING_MODES := func func_150 shift
RESET_TIMING_LEVELS := scene_convolver scene_convolver_strip
reset_timing_inputs = $(foreach level,scatter_tile $(1),$(foreach mode,$(RESET_TIMING_MODES),$(BUILD)/$(level)/handoff/$($(level)_DESIGN)_$(mode).sdc)) \
	$(foreach corner,$(RESET_TIMING_CORNERS),$(BUILD)/scatter_tile/views/scatter_tile_$(corner).lib)
RESET_TIMING_INPUTS := $(call reset_timing_inputs,scene_convolver)

# Target and output folder of each top level. The strip runs the tile's sessions again in its
# own folder, so that its top sessions read the tile's outputs from a run of their own.
scene_convolver_RESET_TIMING := reset-timing
scene_convolver_RESET_TIMING_OUT := $(RESET_TIMING_OUT)
scene_convolver_strip_RESET_TIMING := reset-timing-strip
scene_convolver_strip_RESET_TIMING_OUT := $(RESET_TIMING_OUT)/scene_convolver_strip

# Sessions of each corner and mode, in order. The tile hands the outputs that its reset reaches
# to the top, whose session checks that their receivers are held, so the tile runs first. The
# flat session times the paths that leave a tile through its outputs.
RESET_TIMING_SESSIONS := scatter_tile scene_convolver scene_convolver_flat
scene_convolver_RESET_SESSIONS := $(RESET_TIMING_SESSIONS)
scene_convolver_strip_RESET_SESSIONS := scatter_tile scene_convolver_strip scene_convolver_strip_flat
scatter_tile_RESET_LEVEL := scatter_tile
scatter_tile_RESET_NAME := scatter_tile
scatter_tile_RESETS := rst_n
scatter_tile_RESET_OUTPUTS := level_above
scatter_tile_RESET_TIMER = $(TIMER)
scene_convolver_RESET_LEVEL := scene_convolver
scene_convolver_RESET_NAME := scene_convolver
scene_convolver_RESETS := rst_n cfg_rst_n
scene_convolver_RESET_OUTPUTS := budgets
scene_convolver_RESET_TIMER = $(TIMER)
scene_convolver_flat_RESET_LEVEL := scene_convolver
scene_convolver_flat_RESET_NAME := scene_convolver flat
scene_convolver_flat_RESETS := rst_n
scene_convolver_flat_RESET_OUTPUTS := budgets
scene_convolver_flat_RESET_SETTINGS = RESET_FLAT_BLOCK=scatter_tile RESET_FLAT_BLOCK_DIR=$(BUILD)/scatter_tile \
	RESET_SINGLE_INPUTS=$(FLAT_SINGLE_INPUTS)
scene_convolver_flat_RESET_TIMER = $(FLAT_TIMER)

# The strip's sessions are the L's, under the strip's name
scene_convolver_strip_RESET_LEVEL := scene_convolver_strip
scene_convolver_strip_RESET_NAME := scene_convolver_strip
scene_convolver_strip_RESETS := $(scene_convolver_RESETS)
scene_convolver_strip_RESET_OUTPUTS := $(scene_convolver_RESET_OUTPUTS)
scene_convolver_strip_RESET_SETTINGS := RESET_LEVEL_NAME=scene_convolver_strip
scene_convolver_strip_RESET_TIMER = $(TIMER)
scene_convolver_strip_flat_RESET_LEVEL := scene_convolver_strip
scene_convolver_strip_flat_RESET_NAME := scene_convolver_strip flat
scene_convolver_strip_flat_RESETS := $(scene_convolver_flat_RESETS)
scene_convolver_strip_flat_RESET_OUTPUTS := $(scene_convolver_flat_RESET_OUTPUTS)
scene_convolver_strip_flat_RESET_SETTINGS = $(scene_convolver_flat_RESET_SETTINGS) RESET_LEVEL_NAME=scene_convolver_strip
scene_convolver_strip_flat_RESET_TIMER = $(FLAT_TIMER)

.PHONY: reset-timing-fault

# Names of a corner and mode in the verdict lines and in file names; the functional mode's keep
# the corner alone
reset_label = $(1)$(if $(filter-out func,$(2)), $(2))
reset_tag = $(1)$(if $(filter-out func,$(2)),_$(2))

# One session: session, output folder, corner, mode, further settings and, for a changed level,
# its build folder
reset_timing = env LEVEL_SETTINGS=$($($(1)_RESET_LEVEL)_SETTINGS) BUILD_DIR=$(or $(6),$(BUILD)/$($(1)_RESET_LEVEL)) \
	CHECK_OUT=$(2) RESET_CORNER=$(3) RESET_MODE=$(4) RESET_PORTS="$($(1)_RESETS)" RESET_OUTPUTS=$($(1)_RESET_OUTPUTS) \
	$($(1)_RESET_SETTINGS) $(5) $($(1)_RESET_TIMER) checks/reset_timing.tcl

# A session with its verdict lines: session, output folder, corner and mode
define reset_timing_session
rm -f $(2)/$(1)_$(call reset_tag,$(3),$(4)).boundary; \
$(call reset_timing,$(1),$(2),$(3),$(4)) > $(2)/$(1)_$(call reset_tag,$(3),$(4)).log 2>&1 || failed=1; \
grep -h "^reset timing: .* measured on \|^PASS\|^FAIL\|^failing \|^reset timing: .* worst port \|^reset timing: .* reaches \|^reset timing: .* passed, " $(2)/$(1)_$(call reset_tag,$(3),$(4)).log; \
grep -q "^reset timing: $($(1)_RESET_NAME) $(call reset_label,$(3),$(4)), .* passed, " $(2)/$(1)_$(call reset_tag,$(3),$(4)).log \
	|| { tail -n 5 $(2)/$(1)_$(call reset_tag,$(3),$(4)).log; \
	echo "reset timing: $($(1)_RESET_NAME) $(call reset_label,$(3),$(4)), the session did not end"; failed=1; };
endef

# Every session of a top level at every corner and in every mode
define reset_timing_rules
.PHONY: $($(1)_RESET_TIMING)
$($(1)_RESET_TIMING): $(call reset_timing_inputs,$(1))
	@mkdir -p $($(1)_RESET_TIMING_OUT)
	@failed=0; \
	$$(foreach corner,$(RESET_TIMING_CORNERS),$$(foreach mode,$(RESET_TIMING_MODES),$$(foreach session,$($(1)_RESET_SESSIONS),$$(call reset_timing_session,$$(session),$($(1)_RESET_TIMING_OUT),$$(corner),$$(mode))))) \
	exit $$$$failed
endef
$(foreach level,$(RESET_TIMING_LEVELS),$(eval $(call reset_timing_rules,$(level))))

# The check is seen to fail on copies of the tile's constraints with rst_n late: 6.0 ns after
# the clock edge instead of 3.0 ns in the functional mode, at slow and at typical, and in the
# func_150 mode at slow, and 38.0 ns in the shift mode, so that the clears reach the lockup
# latches after they close at 40 ns
RESET_TIMING_FAULT_OUT := $(RESET_TIMING_OUT)/fault
RESET_TIMING_FAULTS := func:slow:6.0000 func:typical:6.0000 func_150:slow:6.0000 shift:slow:38.0000
reset-timing-fault: $(RESET_TIMING_INPUTS)
	@mkdir -p $(RESET_TIMING_FAULT_OUT)
	@for fault in $(RESET_TIMING_FAULTS); do \
		mode=$${fault%%:*}; corner=$${fault#*:}; delay=$${corner#*:}; corner=$${corner%%:*}; \
		label=$$corner; tag=$$corner; \
		if [ $$mode != func ]; then label="$$corner $$mode"; tag=$${corner}_$$mode; fi; \
		sdc=$(RESET_TIMING_FAULT_OUT)/scatter_tile_$${mode}_late_reset.sdc; log=$(RESET_TIMING_FAULT_OUT)/scatter_tile_$$tag.log; \
		sed "/ -max .*\[get_ports {rst_n}\]\$$/s/^set_input_delay [0-9.]* /set_input_delay $$delay /" \
			$(BUILD)/scatter_tile/handoff/scatter_tile_$$mode.sdc > $$sdc; \
		grep -q "^set_input_delay $$delay .* -max .*\[get_ports {rst_n}\]\$$" $$sdc \
			|| { echo "reset timing fault: no rst_n input delay to raise in the $$mode constraints"; exit 1; }; \
		if $(call reset_timing,scatter_tile,$(RESET_TIMING_FAULT_OUT),$$corner,$$mode,RESET_SDC=$$sdc) > $$log 2>&1; then \
			echo "reset timing fault: the check passed rst_n at $$delay ns ($$label)"; exit 1; \
		fi; \
		grep -h "^FAIL" $$log; \
		grep -q "^FAIL  scatter_tile rst_n setup $$label: worst -[0-9.]* ns at .*, through .*/RESET_B, " $$log \
			|| { echo "reset timing fault: the check failed without naming a path through a clear pin ($$label)"; exit 1; }; \
		echo "reset timing fault: caught at rst_n setup through a clear pin ($$label)"; \
	done

# The flat session is seen to time a path that leaves a tile once its receiver is not held, in
# both functional modes. A copy of the top's constraints with rst_n at 3.0 ns instead of 1.0 ns
# must still pass, since every receiver is held. With the top's receivers of u_tile_5's outputs
# taken as not held, the same copy must fail at the output stage, with a failing path through a
# clear pin of u_tile_5; the worst may pass one of the tile's lockup latches instead (release
# 4.0). Those receivers keep positive setup slack at slow with rst_n at 1.0 ns (1.311 ns in
# release 2.0's layout), so the setting alone passes.
RESET_TIMING_FLAT_FAULT_MODES := func func_150
define reset_timing_flat_fault_rules
$(1)_RESET_TIMING_FLAT_FAULT_OUT := $($(1)_RESET_TIMING_OUT)/flat_fault
.PHONY: $($(1)_RESET_TIMING)-flat-fault
$($(1)_RESET_TIMING)-flat-fault: $(call reset_timing_inputs,$(1))
	@mkdir -p $$($(1)_RESET_TIMING_FLAT_FAULT_OUT)
	@for mode in $(RESET_TIMING_FLAT_FAULT_MODES); do \
		label=slow; suffix=; in_mode=; \
		if [ $$$$mode != func ]; then label="slow $$$$mode"; suffix=_$$$$mode; in_mode=" in the $$$$mode mode"; fi; \
		out=$$($(1)_RESET_TIMING_FLAT_FAULT_OUT); sdc=$$$$out/$($(1)_DESIGN)$$$${suffix}_late_reset.sdc; \
		sed '/ -max .*\[get_ports {rst_n}\]$$$$/s/^set_input_delay [0-9.]* /set_input_delay 3.0000 /' \
			$(BUILD)/$(1)/handoff/$($(1)_DESIGN)_$$$$mode.sdc > $$$$sdc; \
		grep -q "^set_input_delay 3.0000 .* -max .*\[get_ports {rst_n}\]$$$$" $$$$sdc \
			|| { echo "reset timing flat fault: no rst_n input delay to raise$$$$in_mode"; exit 1; }; \
		$$(call reset_timing,$(1)_flat,$$$$out/held$$$$suffix,slow,$$$$mode,RESET_SDC=$$$$sdc) > $$$$out/held$$$$suffix.log 2>&1 \
			|| { grep -h "^FAIL" $$$$out/held$$$$suffix.log; tail -n 5 $$$$out/held$$$$suffix.log; \
			echo "reset timing flat fault: the late reset failed with every receiver held$$$$in_mode"; exit 1; }; \
		grep -h "^PASS" $$$$out/held$$$$suffix.log; \
		if $$(call reset_timing,$(1)_flat,$$$$out/not_held$$$$suffix,slow,$$$$mode,RESET_SDC=$$$$sdc \
			RESET_NOT_HELD=u_tile_5) > $$$$out/not_held$$$$suffix.log 2>&1; then \
			echo "reset timing flat fault: the check passed the late reset with u_tile_5's receivers not held$$$$in_mode"; exit 1; \
		fi; \
		grep -h "^FAIL" $$$$out/not_held$$$$suffix.log; \
		grep -q "^FAIL  $($(1)_flat_RESET_NAME) rst_n setup $$$$label: worst -[0-9.]* ns at u_output\.[^ ]*, " $$$$out/not_held$$$$suffix.log \
			&& grep -q "^failing   setup  *-[0-9.]*  u_output\.[^ ]*  (through u_tile_5/[^ ]*/RESET_B)" $$$$out/not_held$$$$suffix.log \
			|| { echo "reset timing flat fault: the check failed without naming a path from u_tile_5's clears to the output stage$$$$in_mode"; exit 1; }; \
		echo "reset timing flat fault: passed with the receivers held, caught from a clear pin of u_tile_5 to the output stage when not held$$$$in_mode"; \
	done
endef
$(foreach level,$(RESET_TIMING_LEVELS),$(eval $(call reset_timing_flat_fault_rules,$(level))))
