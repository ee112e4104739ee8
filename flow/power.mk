# Power breakdown of every level on the workload's activity, in OpenROAD's power analysis (the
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

# Top levels, each with its tiles on a workload run of its own, in the folder under POWER_OUT
# that its name gives (the L's in the mode's folder). The strip is held to the L's goals.
POWER_TOPS := scene_convolver scene_convolver_strip
scene_convolver_POWER_FOLDER :=
scene_convolver_strip_POWER_FOLDER := scene_convolver_strip/
scene_convolver_POWER_GOALS := $(POWER_GOALS)
scene_convolver_strip_POWER_GOALS := $(patsubst scene_convolver,scene_convolver_strip,$(POWER_GOALS))

# The period of each mode, rewritten only when it changes
$(POWER_OUT)/%/period.txt: FORCE
	@test -n "$(POWER_PERIOD_$*)" || { echo "power: no clock period for mode $*"; exit 1; }
	@mkdir -p $(@D)
	@echo "$(POWER_PERIOD_$*)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# power_report: level, mode, scope name
power_report = $(BUILD)/$(1)/power/$(POWER_STAGE)/$(2)/$(3)/power.txt
power_parasitics = $(if $(filter final,$(POWER_STAGE)),$(BUILD)/$(1)/handoff/$($(1)_DESIGN)_typical.spef)
define power_inputs
$(POWER_OUT)/netlists/$(1).v $(call power_parasitics,$(1)) $(POWER_OUT)/$(3)$(2)/workload.saif \
	flow/common/power.tcl flow/common/power_units.tcl $(COMMON_SCRIPTS) $($(1)_LEVEL_FILES)
endef

# power_run: level, mode, scope, blocks below and the folder of the top level's workload. Each
# session takes one thread, and the sessions run side by side.
define power_run
@mkdir -p $(@D)
@env $($(1)_ENV) NUM_THREADS=1 POWER_MODE=$(2) POWER_PERIOD_NS=$(POWER_PERIOD_$(2)) POWER_OUT=$(@D) \
	POWER_SCOPE=$(3) POWER_SAIF=$(POWER_OUT)/$(5)$(2)/workload.saif POWER_BLOCKS="$(4)" \
	POWER_DEF=$(POWER_OUT)/netlists/$(1).def POWER_SPEF="$(call power_parasitics,$(1))" \
	$(POWER_ANALYSIS) flow/common/power.tcl > $(@D)/power.log 2>&1 || { tail -n 20 $(@D)/power.log; exit 1; }
@sed -n '/ cells, \| nets of /d; s/^power: /power: $(2) /p' $(@D)/power.log
endef

# Each tile instance in its own session, then the top with the tiles' reports of the same mode.
# The tiles of a top level other than the L report in its folder. Mode and top level.
define power_mode_rules
$(foreach tile,$(POWER_TILES),$(call power_report,scatter_tile,$(1),$($(2)_POWER_FOLDER)u_tile_$(tile))): \
		$(call power_report,scatter_tile,$(1),$($(2)_POWER_FOLDER)u_tile_%): $(call power_inputs,scatter_tile,$(1),$($(2)_POWER_FOLDER))
	$$(call power_run,scatter_tile,$(1),$(POWER_SCOPE_TOP)/u_tile_$$*,,$($(2)_POWER_FOLDER))

POWER_TILE_REPORTS_$(1)_$(2) := $(foreach tile,$(POWER_TILES),$(call power_report,scatter_tile,$(1),$($(2)_POWER_FOLDER)u_tile_$(tile)))
$(call power_report,$(2),$(1),top): $(call power_inputs,$(2),$(1),$($(2)_POWER_FOLDER)) $$(POWER_TILE_REPORTS_$(1)_$(2))
	$$(call power_run,$(2),$(1),$(POWER_SCOPE_TOP),$(foreach tile,$(POWER_TILES),u_tile_$(tile) $(call power_report,scatter_tile,$(1),$($(2)_POWER_FOLDER)u_tile_$(tile))),$($(2)_POWER_FOLDER))

# The summary names the top by its module, which the strip shares, so its section takes the level's
# name
$(POWER_OUT)/$($(2)_POWER_FOLDER)$(1)/summary.txt: $(call power_report,$(2),$(1),top) flow/common/power_summary.tcl
	@tclsh flow/common/power_summary.tcl $(1) $(POWER_PERIOD_$(1)) $$(POWER_TILE_REPORTS_$(1)_$(2)) $$< \
		| sed 's/^$($(2)_DESIGN)$$$$/$(2)/' > $$@
endef
$(foreach top,$(filter-out scene_convolver,$(POWER_TOPS)),$(eval $(call power_workload_rules,$(top),$($(top)_POWER_FOLDER))))
$(foreach mode,$(POWER_MODES),$(foreach top,$(POWER_TOPS),$(eval $(call power_mode_rules,$(mode),$(top)))))

# Both grades' reports of every top level in one make of NUM_THREADS jobs, whatever jobs the
# caller gave, then the tile instances' mean beside each level's report. The L's summary is
# POWER_OUT's, the strip's is in its folder.
.PHONY: power power-reports power-goals power-goals-fault
power-reports: $(foreach top,$(POWER_TOPS),$(foreach mode,$(POWER_MODES),$(POWER_OUT)/$($(top)_POWER_FOLDER)$(mode)/summary.txt))

power:
	@$(MAKE) --no-print-directory -j $(NUM_THREADS) power-reports
	@for folder in $(foreach top,$(POWER_TOPS),$(POWER_OUT)/$($(top)_POWER_FOLDER)); do \
		for mode in $(POWER_MODES); do cat $$folder$$mode/summary.txt; echo; done | sed '$$d' > $${folder}summary.txt; \
	done
	@$(foreach top,$(POWER_TOPS),cat $(POWER_OUT)/$($(top)_POWER_FOLDER)summary.txt;) true

# Each level's figure at each grade against its goal, for every top level with its tiles
power-goals: power
	@status=0; \
	$(foreach top,$(POWER_TOPS),tclsh checks/power_goals.tcl $(POWER_OUT)/$($(top)_POWER_FOLDER)summary.txt $(words $(POWER_TILES)) \
		$($(top)_POWER_GOALS) | tee $(POWER_OUT)/$($(top)_POWER_FOLDER)goals.txt || status=1;) \
	exit $$status

# The goal check is seen to pass a copy of the summary with every figure at its goal, and to
# fail copies with one figure 1 uW above it, one figure missing, one that is not a number, and
# no file, in the summary of every top level
POWER_FAULT_OUT = $(POWER_OUT)/goals_fault
POWER_FAULTS := at_goal above_goal:func_150:scatter_tile no_figure:func:scene_convolver \
	unread:func_150:scene_convolver no_summary

# The faults of one top level's summary: top level
define power_goals_faults
mkdir -p $(POWER_FAULT_OUT)/$($(1)_POWER_FOLDER); \
for fault in $(patsubst %:scene_convolver,%:$(1),$(POWER_FAULTS)); do \
	name=$${fault%%:*}; label="$(if $($(1)_POWER_FOLDER),$(1) )$$name"; \
	out=$(POWER_FAULT_OUT)/$($(1)_POWER_FOLDER)$$name; \
	tclsh checks/power_goals_fault.tcl $(POWER_OUT)/$($(1)_POWER_FOLDER)summary.txt $$out.txt $$fault $($(1)_POWER_GOALS) \
		|| { echo "fault $$label: not planted"; exit 1; }; \
	tclsh checks/power_goals.tcl $$out.txt $(words $(POWER_TILES)) $($(1)_POWER_GOALS) > $$out.log 2>&1; status=$$?; \
	sed "s/^/fault $$label: /" $$out.log; \
	if [ $$name = at_goal ]; then \
		[ $$status -eq 0 ] && [ $$(grep -c "^PASS" $$out.log) -eq $$(($(words $($(1)_POWER_GOALS)) / 3)) ] \
			|| { echo "fault $$label: the check failed figures at their goals"; exit 1; }; \
		echo "fault $$label: passed"; continue; \
	fi; \
	[ $$status -ne 0 ] || { echo "fault $$label: the check passed"; exit 1; }; \
	case $$fault in \
		*:*) mode=$$(echo $$fault | cut -d: -f2); level=$$(echo $$fault | cut -d: -f3); \
			line="^FAIL +$$mode +$$level "; \
			[ $$(grep -c "^FAIL" $$out.log) -eq 1 ] \
				|| { echo "fault $$label: the check failed more than the planted figure"; exit 1; } ;; \
		*) line="^FAIL +summary ";; \
	esac; \
	grep -E -q "$$line" $$out.log \
		|| { echo "fault $$label: the check failed without the line of the planted fault"; exit 1; }; \
	echo "fault $$label: caught"; \
done
endef

power-goals-fault: power
	@$(foreach top,$(POWER_TOPS),$(call power_goals_faults,$(top));) true
