# Own timing checks: each level's views against its extracted layout, and the block timed flat

include tools/timer.mk

TIMING_OUT := $(BUILD)/timing_checks
MODEL_CHECK_OUT := $(TIMING_OUT)/model_check
MODEL_CHECK_CORNERS := slow typical fast

MODEL_CHECK_LEVELS := scatter_tile scene_convolver scene_convolver_strip

# The tile is also checked with each output loaded as the top loads it: the largest extracted load
# (receiving pins and wire) over its six instances, read from the top's netlist and SPEF of the
# same corner. The strip's loads are checked by a target of their own.
scatter_tile_MODEL_CHECK_CONDITIONS := views drivers loads
scatter_tile_LOADS_LEVEL := scene_convolver
scatter_tile_LOADS_INSTANCES := u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5
scene_convolver_MODEL_CHECK_CONDITIONS := views drivers
scene_convolver_strip_MODEL_CHECK_CONDITIONS := $(scene_convolver_MODEL_CHECK_CONDITIONS)

# The planted fault of each level: the setup table of one input moved by 100 ps in a copy of
# the slow view, and the arc that must then fail. The top's input is on cfg_clk, its second clock.
scatter_tile_MODEL_CHECK_FAULT := feed_start setup_rising rise_constraint
scatter_tile_MODEL_CHECK_FAULT_ARC := feed_start setup to clk, input rise
scene_convolver_MODEL_CHECK_FAULT := s_axil_awvalid setup_rising rise_constraint
scene_convolver_MODEL_CHECK_FAULT_ARC := s_axil_awvalid setup to cfg_clk, input rise
scene_convolver_strip_MODEL_CHECK_FAULT := $(scene_convolver_MODEL_CHECK_FAULT)
scene_convolver_strip_MODEL_CHECK_FAULT_ARC := $(scene_convolver_MODEL_CHECK_FAULT_ARC)

# One session of the model check: level, output folder, corner, condition, side, further settings
# and, for a changed level, its build folder
model_check = env LEVEL_SETTINGS=$($(1)_SETTINGS) BUILD_DIR=$(or $(7),$(BUILD)/$(1)) CHECK_OUT=$(2) \
	MODEL_CHECK_CORNER=$(3) MODEL_CHECK_CONDITION=$(4) MODEL_CHECK_SIDE=$(5) $(6) $(TIMER) checks/model_check.tcl

# One session of a level's output loads in the level above: level, loads file, corner, the level
# above and, for a changed level above, its build folder
block_loads = env LEVEL_SETTINGS=$($(4)_SETTINGS) BUILD_DIR=$(or $(5),$(BUILD)/$(4)) \
	LOADS_BLOCK=$(1) LOADS_INSTANCES="$($(1)_LOADS_INSTANCES)" LOADS_CORNER=$(3) LOADS_FILE=$(2) \
	$(TIMER) checks/block_loads.tcl

# Every corner under each condition; the view's session compares and gives the verdict. The loads
# are read again for each corner, and a level without its loads fails that condition. Target,
# name, level, build folder, output folder, conditions and the level above whose loads are read.
define model_check_target
.PHONY: $(1)
$(1): $(4)/handoff/$($(3)_DESIGN)_func.sdc $$(foreach corner,$(MODEL_CHECK_CORNERS),$(4)/views/$($(3)_DESIGN)_$$(corner).lib)
	@mkdir -p $(5)
	@failed=0; \
	for corner in $(MODEL_CHECK_CORNERS); do for condition in $(6); do \
		log=$(5)/$$$$corner-$$$$condition; \
		rm -f $(5)/$($(3)_DESIGN)_$$$${corner}_$$$$condition.arcs; \
		settings=; \
		if [ $$$$condition = loads ]; then \
			loads=$(5)/$($(3)_DESIGN)_$$$$corner.loads; \
			rm -f $$$$loads; \
			if ! $$(call block_loads,$(3),$$$$loads,$$$$corner,$(7)) > $$$$log-read.log 2>&1; then \
				tail -n 5 $$$$log-read.log; echo "model check: $$$$corner loads, the loads of $(2) in $(7) were not read"; \
				failed=1; continue; \
			fi; \
			grep -h "^block loads: $$$$corner," $$$$log-read.log; \
			settings=MODEL_CHECK_LOADS=$$$$loads; \
		fi; \
		if ! $$(call model_check,$(3),$(5),$$$$corner,$$$$condition,extracted,$$$$settings,$(4)) > $$$$log-extracted.log 2>&1; then \
			tail -n 5 $$$$log-extracted.log; echo "model check: $$$$corner $$$$condition, the extracted $(2) was not timed"; \
			failed=1; continue; \
		fi; \
		$$(call model_check,$(3),$(5),$$$$corner,$$$$condition,liberty,$$$$settings,$(4)) > $$$$log.log 2>&1 || failed=1; \
		grep -h "^PASS\|^FAIL\|^model check:" $$$$log.log || { tail -n 5 $$$$log.log; failed=1; }; \
	done; done; exit $$$$failed
endef

# The top's extracted side reads the tile's views and the SRAMs' Liberty with its own SPEF, as
# its views were written
define model_check_rules
$(1)_MODEL_CHECK_OUT := $(MODEL_CHECK_OUT)/$(1)
$(1)_MODEL_CHECK_INPUTS := $(BUILD)/$(1)/handoff/$($(1)_DESIGN)_func.sdc \
	$$(foreach corner,$(MODEL_CHECK_CORNERS),$(BUILD)/$(1)/views/$($(1)_DESIGN)_$$(corner).lib)
.PHONY: $(1)-model-check-fault
$$(eval $$(call model_check_target,$(1)-model-check,$(1),$(1),$(BUILD)/$(1),$(MODEL_CHECK_OUT)/$(1),$$($(1)_MODEL_CHECK_CONDITIONS),$$($(1)_LOADS_LEVEL)))

# The check is seen to fail on the level's planted fault, and to name the moved arc
$(1)-model-check-fault: $$($(1)_MODEL_CHECK_INPUTS)
	@mkdir -p $$($(1)_MODEL_CHECK_OUT)/fault
	@rm -f $$($(1)_MODEL_CHECK_OUT)/fault/$($(1)_DESIGN)_slow_views.arcs
	@$$(call model_check,$(1),$$($(1)_MODEL_CHECK_OUT)/fault,slow,views,extracted) > $$($(1)_MODEL_CHECK_OUT)/fault/extracted.log 2>&1 \
		|| { tail -n 5 $$($(1)_MODEL_CHECK_OUT)/fault/extracted.log; echo "model check fault: the extracted $(1) was not timed"; exit 1; }
	@if $$(call model_check,$(1),$$($(1)_MODEL_CHECK_OUT)/fault,slow,views,liberty,MODEL_CHECK_FAULT="$$($(1)_MODEL_CHECK_FAULT)") \
		> $$($(1)_MODEL_CHECK_OUT)/fault/liberty.log 2>&1; then \
		echo "model check fault: the check passed a view of $(1) with a moved arc"; exit 1; \
	fi
	@grep -q "^model check: fault planted" $$($(1)_MODEL_CHECK_OUT)/fault/liberty.log \
		|| { tail -n 5 $$($(1)_MODEL_CHECK_OUT)/fault/liberty.log; echo "model check fault: not planted"; exit 1; }
	@grep -h "^FAIL" $$($(1)_MODEL_CHECK_OUT)/fault/liberty.log
	@grep -q "^FAIL  $$($(1)_MODEL_CHECK_FAULT_ARC) " $$($(1)_MODEL_CHECK_OUT)/fault/liberty.log \
		|| { echo "model check fault: the check failed without naming the moved arc"; exit 1; }
	@echo "model check fault: caught at $$($(1)_MODEL_CHECK_FAULT_ARC)"
endef
$(foreach level,$(MODEL_CHECK_LEVELS),$(eval $(call model_check_rules,$(level))))

# The tile under the strip's loads, read from the strip's netlist and SPEF
$(eval $(call model_check_target,scatter_tile-model-check-strip-loads,scatter_tile,scatter_tile,$(BUILD)/scatter_tile,$(MODEL_CHECK_OUT)/scatter_tile/strip_loads,loads,scene_convolver_strip))

# Phase margins between clk and cfg_clk on a final layout, measured as for the integration notes:
# one session with every corner, the layout's wires extracted, the functional constraints at the
# period of each functional mode, with a verdict for each. Layout, output folder, further
# settings and level.
PHASE_OUT := $(TIMING_OUT)/clock_phase
PHASE_MODES := func func_150
PHASE_LEVELS := scene_convolver scene_convolver_strip
clock_phase = env LEVEL_SETTINGS=$($(4)_SETTINGS) BUILD_DIR=$(BUILD)/$(4)/phase \
	PHASE_SOURCE=layout PHASE_LEVEL=$(1) PHASE_CORNERS="slow typical fast" PHASE_MODES="$(PHASE_MODES)" PHASE_OUT=$(2) $(3) \
	$(LAYOUT) checks/clock_phase.tcl > $(2).log 2>&1; status=$$?; \
	grep -h "^clock phase:\|^PASS\|^FAIL" $(2).log; \
	if [ $$status != 0 ]; then grep -q "^FAIL" $(2).log || tail -n 5 $(2).log; exit 1; fi; \
	test "$$(grep -c "^PASS  clock phase " $(2).log)" = $(words $(PHASE_MODES)) \
		|| { echo "clock phase: not every mode of $(PHASE_MODES) has its verdict"; exit 1; }

# The check is seen to fail with cfg_clk reaching its pin 0.3 ns after clk, more than the margin
# of that way, in every mode, and to name the hold of clk to cfg_clk at fast
PHASE_FAULT_OUT := $(PHASE_OUT)/fault
define clock_phase_rules
.PHONY: $(1)-clock-phase $(1)-clock-phase-fault
$(1)-clock-phase: $(BUILD)/$(1)/final.odb
	@mkdir -p $(PHASE_OUT)
	@$$(call clock_phase,$(BUILD)/$(1),$(PHASE_OUT)/$(1),,$(1))

$(1)-clock-phase-fault: $(BUILD)/$(1)/final.odb
	@mkdir -p $(PHASE_FAULT_OUT)
	@if ($$(call clock_phase,$(BUILD)/$(1),$(PHASE_FAULT_OUT)/$(1),PHASE_FAULT_LATE=0.3,$(1))) \
		> $(PHASE_FAULT_OUT)/$(1).make.log 2>&1; then \
		echo "clock phase fault: the check passed cfg_clk 0.3 ns late in $(1)"; exit 1; \
	fi
	@grep -q "^clock phase: fault planted" $(PHASE_FAULT_OUT)/$(1).log \
		|| { tail -n 5 $(PHASE_FAULT_OUT)/$(1).log; echo "clock phase fault: not planted"; exit 1; }
	@grep -h "^FAIL" $(PHASE_FAULT_OUT)/$(1).log
	@for mode in $(PHASE_MODES); do \
		grep -q "^FAIL  clock phase $$$$mode, clk [0-9.]* ns: cfg_clk may reach its pin -[0-9.]* ns after clk (fast hold clk to cfg_clk)" \
			$(PHASE_FAULT_OUT)/$(1).log \
			|| { echo "clock phase fault: the $$$$mode verdict failed without a negative margin at the hold of clk to cfg_clk"; exit 1; }; \
		echo "clock phase fault: caught by the negative margin after clk in the $$$$mode mode"; \
	done
endef
$(foreach level,$(PHASE_LEVELS),$(eval $(call clock_phase_rules,$(level))))

# The planted fault of the loads: the column at 360 fF of the first rising delay table of
# psum_out_i[25], the output with the largest load in the top (110.9 fF at slow), moved by 500 ps
# in a copy of the slow view. The 10 fF load lies below the column before it (46.8 fF), so the
# views condition must pass the copy and the loads condition must fail it. The view's load columns
# follow its outputs' loads: release 4.0's had 23.4 and 180 fF, where psum_out_i[18] at 103.5 fF
# and 300 ps were enough. The strip loads psum_out_i[25] with 76.8 fF at slow, where the same
# fault moves the arc by 0.146 ns, over its limit of 0.070 ns.
scatter_tile_MODEL_CHECK_LOADS_FAULT := psum_out_i[25] rising_edge cell_rise 2 0.5
scatter_tile_MODEL_CHECK_LOADS_FAULT_ARC := psum_out_i[25] clk rise to output rise, late
scatter_tile_MODEL_CHECK_STRIP_LOADS_FAULT := $(scatter_tile_MODEL_CHECK_LOADS_FAULT)
scatter_tile_MODEL_CHECK_STRIP_LOADS_FAULT_ARC := $(scatter_tile_MODEL_CHECK_LOADS_FAULT_ARC)

# Target, the level above whose loads are read, the fault's variable, output folder and the
# loads' name in the verdict
define loads_fault_rules
.PHONY: $(1)
$(1): $(scatter_tile_MODEL_CHECK_INPUTS)
	@mkdir -p $(4)
	@rm -f $(4)/scatter_tile_slow_views.arcs $(4)/scatter_tile_slow_loads.arcs \
		$(4)/scatter_tile_slow.loads $(4)/views.status $(4)/loads.status
	@$$(call block_loads,scatter_tile,$(4)/scatter_tile_slow.loads,slow,$(2)) > $(4)/read.log 2>&1 \
		|| { tail -n 5 $(4)/read.log; echo "model check loads fault: the loads were not read"; exit 1; }
	@for condition in views loads; do \
		settings=MODEL_CHECK_LOADS=$(4)/scatter_tile_slow.loads; \
		$$(call model_check,scatter_tile,$(4),slow,$$$$condition,extracted,$$$$settings) \
			> $(4)/$$$$condition-extracted.log 2>&1 \
			|| { tail -n 5 $(4)/$$$$condition-extracted.log; echo "model check loads fault: the extracted scatter_tile was not timed"; exit 1; }; \
		$$(call model_check,scatter_tile,$(4),slow,$$$$condition,liberty,$$$$settings \
			MODEL_CHECK_FAULT="$$($(3))") > $(4)/$$$$condition.log 2>&1; \
		echo $$$$? > $(4)/$$$$condition.status; \
		grep -q "^model check: fault planted" $(4)/$$$$condition.log \
			|| { tail -n 5 $(4)/$$$$condition.log; echo "model check loads fault: not planted"; exit 1; }; \
		grep -h "^model check: slow $$$$condition, [0-9]* passed" $(4)/$$$$condition.log; \
	done
	@test "$$$$(cat $(4)/views.status)" = 0 \
		|| { echo "model check loads fault: the moved column already fails at 10 fF"; exit 1; }
	@test "$$$$(cat $(4)/loads.status)" != 0 \
		|| { echo "model check loads fault: the check passed a view of scatter_tile with a moved load column"; exit 1; }
	@grep -h "^FAIL" $(4)/loads.log
	@grep -qF "FAIL  $$($(3)_ARC) " $(4)/loads.log \
		|| { echo "model check loads fault: the check failed without naming the moved arc"; exit 1; }
	@echo "model check loads fault: passed at 10 fF, caught at $$($(3)_ARC) under $(5) loads"
endef
$(eval $(call loads_fault_rules,scatter_tile-model-check-loads-fault,$(scatter_tile_LOADS_LEVEL),scatter_tile_MODEL_CHECK_LOADS_FAULT,$(scatter_tile_MODEL_CHECK_OUT)/loads_fault,the top's))
$(eval $(call loads_fault_rules,scatter_tile-model-check-strip-loads-fault,scene_convolver_strip,scatter_tile_MODEL_CHECK_STRIP_LOADS_FAULT,$(scatter_tile_MODEL_CHECK_OUT)/strip_loads_fault,the strip's))

# Flat timing of each top level at every corner and in every mode: the model-based run first,
# then the flat one, which compares
FLAT_TIMING_OUT := $(TIMING_OUT)/flat_timing
FLAT_TIMING_CORNERS := slow typical fast
FLAT_TIMING_MODES := func func_150 shift
FLAT_TIMING_LEVELS := scene_convolver scene_convolver_strip

# Target and output folder of each top level
scene_convolver_FLAT_TIMING := flat-timing
scene_convolver_FLAT_TIMING_OUT := $(FLAT_TIMING_OUT)
scene_convolver_strip_FLAT_TIMING := flat-timing-strip
scene_convolver_strip_FLAT_TIMING_OUT := $(FLAT_TIMING_OUT)/scene_convolver_strip

# One session of flat timing: output folder, corner, mode, side, further settings, for a changed
# top its build folder, and the top level
flat_timing = env LEVEL_SETTINGS=$($(7)_SETTINGS) BUILD_DIR=$(or $(6),$(BUILD)/$(7)) CHECK_OUT=$(1) \
	FLAT_BLOCK=scatter_tile FLAT_BLOCK_DIR=$(BUILD)/scatter_tile FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_SIDE=$(4) \
	FLAT_SINGLE_INPUTS=$(FLAT_SINGLE_INPUTS) $(5) \
	$(FLAT_TIMER) checks/flat_timing.tcl

# A corner's and mode's pair of sessions: output folder, corner, mode, further settings, the top's
# build folder and the top level. The logs and the model-based run's file are named by the
# corner, and the mode when it is not the functional one.
define flat_timing_corner
tag=$(2); if [ $(3) != func ]; then tag=$(2)_$(3); fi; \
rm -f $(1)/$($(6)_DESIGN)_$${tag}_model.timing; \
if ! $(call flat_timing,$(1),$(2),$(3),model,$(4),$(5),$(6)) > $(1)/$$tag-model.log 2>&1; then \
	tail -n 5 $(1)/$$tag-model.log; echo "flat timing: $(2) $(3), the model-based run did not end"; failed=1; \
else \
	grep -h "^flat timing:" $(1)/$$tag-model.log; \
	$(call flat_timing,$(1),$(2),$(3),flat,$(4),$(5),$(6)) > $(1)/$$tag-flat.log 2>&1 || failed=1; \
	grep -h "^PASS\|^FAIL\|^flat timing:\|^crossing \|^beyond " $(1)/$$tag-flat.log || { tail -n 5 $(1)/$$tag-flat.log; failed=1; }; \
	grep -q "^flat timing: [a-z0-9_ ]*[0-9]* passed, [0-9]* failed$$" $(1)/$$tag-flat.log \
		|| { echo "flat timing: $(2) $(3), the flat run did not end"; failed=1; }; \
fi
endef

# The check is seen to fail on copies of the top's constraints: with clk at 6.0 ns in the
# functional mode, at slow and at typical, and in the func_150 mode at slow, and in the shift
# mode with clk falling at 39 ns of its 40 ns, which leaves the tiles' lockup latches 1 ns to
# reach the next tile
define flat_timing_rules
$(1)_FLAT_TIMING_SDC := $(BUILD)/$(1)/handoff/$($(1)_DESIGN)_func.sdc
$(1)_FLAT_TIMING_FUNC_150_SDC := $(BUILD)/$(1)/handoff/$($(1)_DESIGN)_func_150.sdc
$(1)_FLAT_TIMING_SHIFT_SDC := $(BUILD)/$(1)/handoff/$($(1)_DESIGN)_shift.sdc
$(1)_FLAT_TIMING_INPUTS := $$($(1)_FLAT_TIMING_SDC) $$($(1)_FLAT_TIMING_FUNC_150_SDC) $$($(1)_FLAT_TIMING_SHIFT_SDC) \
	$(foreach mode,$(FLAT_TIMING_MODES),$(BUILD)/scatter_tile/handoff/scatter_tile_$(mode).sdc) \
	$(foreach corner,$(FLAT_TIMING_CORNERS),$(BUILD)/scatter_tile/views/scatter_tile_$(corner).lib)
$(1)_FLAT_TIMING_FAULT_OUT := $($(1)_FLAT_TIMING_OUT)/fault
.PHONY: $($(1)_FLAT_TIMING) $($(1)_FLAT_TIMING)-fault

$($(1)_FLAT_TIMING): $$($(1)_FLAT_TIMING_INPUTS)
	@mkdir -p $($(1)_FLAT_TIMING_OUT)
	@failed=0; \
	for corner in $(FLAT_TIMING_CORNERS); do for mode in $(FLAT_TIMING_MODES); do \
		$$(call flat_timing_corner,$($(1)_FLAT_TIMING_OUT),$$$$corner,$$$$mode,,,$(1)); \
	done; done; exit $$$$failed

$($(1)_FLAT_TIMING)-fault: $$($(1)_FLAT_TIMING_INPUTS)
	@mkdir -p $$($(1)_FLAT_TIMING_FAULT_OUT)
	@sed 's/^\(create_clock -name clk -period\) [0-9.]*/\1 6.0000/' $$($(1)_FLAT_TIMING_SDC) > $$($(1)_FLAT_TIMING_FAULT_OUT)/short_period.sdc
	@grep -q "^create_clock -name clk -period 6.0000 " $$($(1)_FLAT_TIMING_FAULT_OUT)/short_period.sdc \
		|| { echo "flat timing fault: no clk period to shorten in $$($(1)_FLAT_TIMING_SDC)"; exit 1; }
	@for corner in slow typical; do \
		failed=0; $$(call flat_timing_corner,$$($(1)_FLAT_TIMING_FAULT_OUT),$$$$corner,func,FLAT_SDC=$$($(1)_FLAT_TIMING_FAULT_OUT)/short_period.sdc,,$(1)); \
		if [ $$$$failed = 0 ]; then echo "flat timing fault: the check passed clk at 6.0 ns at $$$$corner"; exit 1; fi; \
		grep -q "^FAIL  $$$$corner setup flat WNS -" $$($(1)_FLAT_TIMING_FAULT_OUT)/$$$$corner-flat.log \
			|| { echo "flat timing fault: the check failed without a negative flat setup WNS at $$$$corner"; exit 1; }; \
		echo "flat timing fault: caught by the negative flat setup WNS at $$$$corner"; \
	done
	@sed 's/^\(create_clock -name clk -period\) [0-9.]*/\1 6.0000/' $$($(1)_FLAT_TIMING_FUNC_150_SDC) \
		> $$($(1)_FLAT_TIMING_FAULT_OUT)/short_period_func_150.sdc
	@grep -q "^create_clock -name clk -period 6.0000 " $$($(1)_FLAT_TIMING_FAULT_OUT)/short_period_func_150.sdc \
		|| { echo "flat timing fault: no clk period to shorten in $$($(1)_FLAT_TIMING_FUNC_150_SDC)"; exit 1; }
	@failed=0; $$(call flat_timing_corner,$$($(1)_FLAT_TIMING_FAULT_OUT),slow,func_150,FLAT_SDC=$$($(1)_FLAT_TIMING_FAULT_OUT)/short_period_func_150.sdc,,$(1)); \
		if [ $$$$failed = 0 ]; then echo "flat timing fault: the check passed clk at 6.0 ns at slow in the func_150 mode"; exit 1; fi
	@grep -q "^FAIL  slow func_150 setup flat WNS -" $$($(1)_FLAT_TIMING_FAULT_OUT)/slow_func_150-flat.log \
		|| { echo "flat timing fault: the check failed without a negative flat setup WNS at slow in the func_150 mode"; exit 1; }
	@echo "flat timing fault: caught by the negative flat setup WNS at slow in the func_150 mode"
	@sed 's/^\(create_clock -name clk -period 40.0000\) \[/\1 -waveform {0 39.0000} [/' $$($(1)_FLAT_TIMING_SHIFT_SDC) \
		> $$($(1)_FLAT_TIMING_FAULT_OUT)/late_fall.sdc
	@grep -q "^create_clock -name clk -period 40.0000 -waveform {0 39.0000} " $$($(1)_FLAT_TIMING_FAULT_OUT)/late_fall.sdc \
		|| { echo "flat timing fault: no 40 ns clk to change in $$($(1)_FLAT_TIMING_SHIFT_SDC)"; exit 1; }
	@failed=0; $$(call flat_timing_corner,$$($(1)_FLAT_TIMING_FAULT_OUT),slow,shift,FLAT_SDC=$$($(1)_FLAT_TIMING_FAULT_OUT)/late_fall.sdc,,$(1)); \
		if [ $$$$failed = 0 ]; then echo "flat timing fault: the check passed clk falling at 39 ns in the shift mode"; exit 1; fi
	@grep -q "^FAIL  slow shift 20 scan hops between tiles: setup worst -[0-9.]* ns at u_tile_[1-5]/scan_in\[[0-3]\], " \
		$$($(1)_FLAT_TIMING_FAULT_OUT)/slow_shift-flat.log \
		|| { echo "flat timing fault: the check failed without naming a scan hop between tiles"; exit 1; }
	@echo "flat timing fault: caught at a scan hop between tiles in the shift mode"
endef
$(foreach level,$(FLAT_TIMING_LEVELS),$(eval $(call flat_timing_rules,$(level))))
