# Workload activity for the power breakdown: the bench's workload run on the netlists of the tile
# and a top level at one layout stage (the final one unless POWER_STAGE names another), at the
# clock period of each functional mode (POWER_PERIOD_<mode>, flow/power.mk), with the activity of
# its window written by the simulator (SAIF)
POWER_STAGE ?= final
POWER_OUT = $(BUILD)/power/$(POWER_STAGE)
POWER_TEST := workload
POWER_SEED := 1
power_netlists = $(POWER_OUT)/netlists/scatter_tile.v $(POWER_OUT)/netlists/$(1).v
POWER_BENCH_FILES := tb/scene_model.sv tb/scene_scoreboard.sv tb/axil_master.sv tb/stream_driver.sv \
	tb/scene_convolver_tb.sv

# Netlists without fill cells, and the stage's DEF for the analysis
$(POWER_OUT)/netlists/%.v: $(BUILD)/%/$(POWER_STAGE).odb flow/common/netlist.tcl
	@mkdir -p $(@D)
	@env $($*_ENV) NETLIST_STAGE=$(POWER_STAGE) NETLIST_FILE=$@ NETLIST_DEF=$(@D)/$*.def $(LAYOUT) flow/common/netlist.tcl \
		> $(@D)/$*.log 2>&1 || { tail -n 30 $(@D)/$*.log; exit 1; }

# The window comes from the bench's own figures on the RTL, which the netlists repeat, and the run
# stops at the window's end, so the netlists' bench does not finish. The bench gives the end in
# whole ns, rounded, so the run goes on for half a nanosecond more to reach it. Each top level runs
# with the tile's netlist, its own design file (macros and defines) and the window of its own RTL
# run, in a folder of its own under POWER_OUT for each mode: top level and folder. The L's folder
# is the mode's own, and a mode's period file changes only with the period.
define power_workload_rules
$(POWER_OUT)/$(2)%/window.txt: $(POWER_OUT)/%/period.txt \
		$(call stamp,$($(1)_JSON) $(POWER_BENCH_FILES) $($(1)_RTL) $(scatter_tile_RTL))
	@echo "power: $$* workload window$(if $(2), of $(1)) from the RTL bench at $$(POWER_PERIOD_$$*) ns"
	@mkdir -p $$(@D)
	@tclsh tools/sim_files.tcl bench $($(1)_JSON) > $$(@D)/rtl.f
	@$(SIM) -f $$(@D)/rtl.f --top scene_convolver_tb --seed $(POWER_SEED) +test=$(POWER_TEST) +period_ns=$$(POWER_PERIOD_$$*) \
		> $$(@D)/rtl.log 2>&1 || { tail -n 20 $$(@D)/rtl.log; exit 1; }
	@tail -n 1 $$(@D)/rtl.log | grep -q "^BENCH PASS" || { tail -n 20 $$(@D)/rtl.log; exit 1; }
	@awk '/^FIGURE workload_start_ns/ {from = $$$$3} /^FIGURE workload_end_ns/ {to = $$$$3} \
		END {if (from == "" || to == "") exit 1; print from, to}' $$(@D)/rtl.log > $$@ \
		|| { echo "power: the bench gave no workload window"; rm -f $$@; exit 1; }

$(POWER_OUT)/$(2)%/workload.saif: $(POWER_OUT)/$(2)%/window.txt $(call power_netlists,$(1))
	@echo "power: $$* workload on the $(POWER_STAGE) netlists$(if $(2), of $(1)) at $$(POWER_PERIOD_$$*) ns"
	@mkdir -p $$(@D)
	@{ tclsh tools/sim_files.tcl macros $($(1)_JSON) && printf '%s\n' $(KIT_CELL_MODELS) \
		$(call power_netlists,$(1)) $(POWER_BENCH_FILES); } > $$(@D)/netlists.f
	@read from to < $$<; \
	$(SIM) -nospecify -f $$(@D)/netlists.f --top scene_convolver_tb --seed $(POWER_SEED) +test=$(POWER_TEST) \
		+period_ns=$$(POWER_PERIOD_$$*) --activity $$@.part --activity-from $$$$((from * 1000)) -timeout $$$$((to * 1000 + 500)) \
		> $$(@D)/netlists.log 2>&1; \
	grep -q "^FIGURE workload_end_ns $$$$to$$$$" $$(@D)/netlists.log \
		|| { echo "power: $$* netlists did not reach the window's end at $$$$to ns"; tail -n 20 $$(@D)/netlists.log; exit 1; }; \
	if grep -q "ERROR\|error:" $$(@D)/netlists.log; then grep -m 5 "ERROR\|error:" $$(@D)/netlists.log; exit 1; fi
	@mv $$@.part $$@
	@sed -n "s/^FIGURE workload/power: $$* workload/p" $$(@D)/netlists.log
endef
$(eval $(call power_workload_rules,scene_convolver,))
