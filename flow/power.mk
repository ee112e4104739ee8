# Power breakdown of both levels on the workload's activity, in OpenROAD's power analysis (the
# timer that sign-off's power figure uses), at both speed grades. The final layouts take their
# typical hand-off parasitics, an earlier stage (POWER_STAGE) the placement estimate.
POWER_TILES := 0 1 2 3 4 5
POWER_SCOPE_TOP := scene_convolver_tb/dut
POWER_ANALYSIS = openroad -no_init -no_splash -exit -threads 1

# Speed grades by functional mode: the bench runs the workload at the mode's clock period, and
# the analysis reads the constraints at the same period (mode_periods in the level's settings)
POWER_MODES := func func_150
POWER_PERIOD_func := 7.142
POWER_PERIOD_func_150 := 6.666

# Goals by mode and level, in mW. The tile's figure is the mean of its instances. The 150 MHz
# goals are sign-off's, release 4.0's 140 MHz goals are held here alone.
POWER_GOALS := func scatter_tile 23.1 func scene_convolver 170.3 \
	func_150 scatter_tile 24.2 func_150 scene_convolver 183.5

# The period of each mode, rewritten only when it changes
$(POWER_OUT)/%/period.txt: FORCE
	@test -n "$(POWER_PERIOD_$*)" || { echo "power: no clock period for mode $*"; exit 1; }
	@mkdir -p $(@D)
	@echo "$(POWER_PERIOD_$*)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# power_report: level, mode, scope name
power_report = $(BUILD)/$(1)/power/$(POWER_STAGE)/$(2)/$(3)/power.txt
power_parasitics = $(if $(filter final,$(POWER_STAGE)),$(BUILD)/$(1)/handoff/$(1)_typical.spef)
define power_inputs
$(POWER_OUT)/netlists/$(1).v $(call power_parasitics,$(1)) $(POWER_OUT)/$(2)/workload.saif \
	flow/common/power.tcl flow/common/power_units.tcl $(COMMON_SCRIPTS) $($(1)_LEVEL_FILES)
endef

# power_run: level, mode, scope, blocks below. Each session takes one thread, and the sessions
# run side by side.
define power_run
@mkdir -p $(@D)
@env $($(1)_ENV) NUM_THREADS=1 POWER_MODE=$(2) POWER_PERIOD_NS=$(POWER_PERIOD_$(2)) POWER_OUT=$(@D) \
	POWER_SCOPE=$(3) POWER_SAIF=$(POWER_OUT)/$(2)/workload.saif POWER_BLOCKS="$(4)" \
	POWER_DEF=$(POWER_OUT)/netlists/$(1).def POWER_SPEF="$(call power_parasitics,$(1))" \
	$(POWER_ANALYSIS) flow/common/power.tcl > $(@D)/power.log 2>&1 || { tail -n 20 $(@D)/power.log; exit 1; }
@sed -n '/ cells, \| nets of /d; s/^power: /power: $(2) /p' $(@D)/power.log
endef

# Each tile instance in its own session, then the top with the tiles' reports of the same mode
define power_mode_rules
$(foreach tile,$(POWER_TILES),$(call power_report,scatter_tile,$(1),u_tile_$(tile))): \
		$(call power_report,scatter_tile,$(1),u_tile_%): $(call power_inputs,scatter_tile,$(1))
	$$(call power_run,scatter_tile,$(1),$(POWER_SCOPE_TOP)/u_tile_$$*)

POWER_TILE_REPORTS_$(1) := $(foreach tile,$(POWER_TILES),$(call power_report,scatter_tile,$(1),u_tile_$(tile)))
$(call power_report,scene_convolver,$(1),top): $(call power_inputs,scene_convolver,$(1)) $$(POWER_TILE_REPORTS_$(1))
	$$(call power_run,scene_convolver,$(1),$(POWER_SCOPE_TOP),$(foreach tile,$(POWER_TILES),u_tile_$(tile) $(call power_report,scatter_tile,$(1),u_tile_$(tile))))

$(POWER_OUT)/$(1)/summary.txt: $(call power_report,scene_convolver,$(1),top) flow/common/power_summary.tcl
	@tclsh flow/common/power_summary.tcl $(1) $(POWER_PERIOD_$(1)) $$(POWER_TILE_REPORTS_$(1)) $$< > $$@
endef
$(foreach mode,$(POWER_MODES),$(eval $(call power_mode_rules,$(mode))))

# Both grades' reports in one make of NUM_THREADS jobs, whatever jobs the caller gave, then the
# tile instances' mean beside each level's report
.PHONY: power power-reports power-goals power-goals-fault
power-reports: $(foreach mode,$(POWER_MODES),$(POWER_OUT)/$(mode)/summary.txt)

power:
	@$(MAKE) --no-print-directory -j $(NUM_THREADS) power-reports
	@for mode in $(POWER_MODES); do cat $(POWER_OUT)/$$mode/summary.txt; echo; done | sed '$$d' > $(POWER_OUT)/summary.txt
	@cat $(POWER_OUT)/summary.txt

# Each level's figure at each grade against its goal
power-goals: power
	@tclsh checks/power_goals.tcl $(POWER_OUT)/summary.txt $(words $(POWER_TILES)) $(POWER_GOALS) \
		| tee $(POWER_OUT)/goals.txt

# The goal check is seen to pass a copy of the summary with every figure at its goal, and to
# fail copies with one figure 1 uW above it, one figure missing, one that is not a number, and
# no file
POWER_FAULT_OUT = $(POWER_OUT)/goals_fault
power-goals-fault: power
	@mkdir -p $(POWER_FAULT_OUT)
	@for fault in at_goal above_goal:func_150:scatter_tile no_figure:func:scene_convolver \
		unread:func_150:scene_convolver no_summary; do \
		name=$${fault%%:*}; \
		tclsh checks/power_goals_fault.tcl $(POWER_OUT)/summary.txt $(POWER_FAULT_OUT)/$$name.txt $$fault $(POWER_GOALS) \
			|| { echo "fault $$name: not planted"; exit 1; }; \
		tclsh checks/power_goals.tcl $(POWER_FAULT_OUT)/$$name.txt $(words $(POWER_TILES)) $(POWER_GOALS) \
			> $(POWER_FAULT_OUT)/$$name.log 2>&1; status=$$?; \
		sed "s/^/fault $$name: /" $(POWER_FAULT_OUT)/$$name.log; \
		if [ $$name = at_goal ]; then \
			[ $$status -eq 0 ] && [ $$(grep -c "^PASS" $(POWER_FAULT_OUT)/$$name.log) -eq $$(($(words $(POWER_GOALS)) / 3)) ] \
				|| { echo "fault $$name: the check failed figures at their goals"; exit 1; }; \
			echo "fault $$name: passed"; continue; \
		fi; \
		[ $$status -ne 0 ] || { echo "fault $$name: the check passed"; exit 1; }; \
		case $$fault in \
			*:*) mode=$$(echo $$fault | cut -d: -f2); level=$$(echo $$fault | cut -d: -f3); \
				line="^FAIL +$$mode +$$level "; \
				[ $$(grep -c "^FAIL" $(POWER_FAULT_OUT)/$$name.log) -eq 1 ] \
					|| { echo "fault $$name: the check failed more than the planted figure"; exit 1; } ;; \
			*) line="^FAIL +summary ";; \
		esac; \
		grep -E -q "$$line" $(POWER_FAULT_OUT)/$$name.log \
			|| { echo "fault $$name: the check failed without the line of the planted fault"; exit 1; }; \
		echo "fault $$name: caught"; \
	done
