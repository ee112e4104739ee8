# Own checks of the placed design, early sign-off and the benches, for the landing check

SIGNOFF := signoff
CI_OUT := $(BUILD)/ci

# Top levels, which share the tile
TOP_LEVELS := scene_convolver scene_convolver_strip

.PHONY: floorplan-check-faults bench-scatter_tile bench-scene_convolver bench-scene_convolver_strip
.PHONY: early-scatter_tile $(addprefix early-,$(TOP_LEVELS))

# Floorplan and scan targets of a level: target prefix, name, level, database, build folder, output
# folder and routed database
define floorplan_check
.PHONY: $(1)-floorplan-check
$(1)-floorplan-check: $(4) $(7)
	@echo "$(2): floorplan and scan check"
	@mkdir -p $(6)
	@env CHECK_TARGETS=checks/$(3).targets.tcl CHECK_DB=$(4) ROUTED_DB=$(7) LEVEL_SETTINGS=$$($(3)_SETTINGS) \
		BUILD_DIR=$(5) $(LAYOUT) checks/floorplan_check.tcl > $(6)/$(1)-floorplan-check.log 2>&1; \
		status=$$$$?; grep -h "^PASS\|^FAIL\|passed," $(6)/$(1)-floorplan-check.log; exit $$$$status
endef

# The spares of every level are also held on its routed layout, since the repairs after the tree
# move the spare cells
FLOORPLAN_ROUTED_scatter_tile := $(BUILD)/scatter_tile/final.odb
FLOORPLAN_ROUTED_scene_convolver := $(BUILD)/scene_convolver/final.odb
FLOORPLAN_ROUTED_scene_convolver_strip := $(BUILD)/scene_convolver_strip/final.odb
$(foreach level,$(filter $(LEVELS),scatter_tile scene_convolver scene_convolver_strip),$(eval $(call floorplan_check,$(level),$(level),$(level),$(BUILD)/$(level)/9_place.odb,$(BUILD)/$(level),$(CI_OUT),$(FLOORPLAN_ROUTED_$(level)))))

# The floorplan check is seen to fail on a placed tile with one pin moved, one chain broken and
# release 4.0's starting utilization, on a routed tile with its corner spare group moved to the
# centre, on the placed and the routed top with the output stage's spare groups moved away and on
# the routed top with one spare gate moved out of its group, and on the placed strip with its die
# 10 um wider, 10 um taller and four rows in five taken out, and the routed strip's spares as the
# top's. Each entry names the level, the fault, the item that must fail and the database that
# takes the fault.
FLOORPLAN_FAULTS := scatter_tile:pin_offset:offsets/psum_in_:9_place scatter_tile:chain_break:scan/stitched:9_place \
	scatter_tile:start_low:start_utilization:9_place scatter_tile:spare_moved:spares/routed:final \
	scene_convolver:spare_far:spares/output:9_place scene_convolver:spare_far:routed/spares/output:final \
	scene_convolver:spare_cell_moved:routed/spares/extent:final \
	scene_convolver_strip:die_wider:outline/width:9_place scene_convolver_strip:die_taller:outline/height:9_place \
	scene_convolver_strip:rows_cut:utilization:9_place scene_convolver_strip:spare_far:routed/spares/output:final \
	scene_convolver_strip:spare_cell_moved:routed/spares/extent:final
floorplan-check-faults: $(foreach level,scatter_tile scene_convolver scene_convolver_strip,$(BUILD)/$(level)/9_place.odb $(FLOORPLAN_ROUTED_$(level)))
	@mkdir -p $(CI_OUT)
	@for fault in $(FLOORPLAN_FAULTS); do \
		IFS=: read -r level name item stage <<< "$$fault"; \
		settings=flow/$$level/settings.tcl; \
		placed=$(BUILD)/$$level/9_place.odb; \
		routed=$(BUILD)/$$level/final.odb; \
		out=$(CI_OUT)/fault_$$level-$$name-$$stage; \
		env CHECK_DB=$(BUILD)/$$level/$$stage.odb FAULT=$$name FAULT_DB=$$out.odb LEVEL_SETTINGS=$$settings \
			BUILD_DIR=$(BUILD)/$$level $(LAYOUT) checks/floorplan_faults.tcl > $$out.plant.log 2>&1 \
			|| { echo "fault $$level $$name: not planted"; exit 1; }; \
		if [ $$stage = final ]; then routed=$$out.odb; else placed=$$out.odb; fi; \
		if env CHECK_TARGETS=checks/$$level.targets.tcl CHECK_DB=$$placed ROUTED_DB=$$routed \
			LEVEL_SETTINGS=$$settings BUILD_DIR=$(BUILD)/$$level $(LAYOUT) checks/floorplan_check.tcl \
			> $$out.check.log 2>&1; then \
			echo "fault $$level $$name: the check passed a bad layout"; exit 1; \
		fi; \
		grep -q "^FAIL  $$item" $$out.check.log \
			|| { echo "fault $$level $$name: the check failed without naming $$item"; exit 1; }; \
		echo "fault $$level $$name ($$stage): caught by $$item"; \
	done

# Benches, coverage and mutants of each level
# A run whose mutant runner started a script while it was still being written (the kernel's
# "Text file busy") ran no check at all; it is run once more, and that run alone decides
bench-scatter_tile bench-scene_convolver bench-scene_convolver_strip: bench-%:
	@mkdir -p $(CI_OUT)
	@$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out $(CI_OUT)/$*-bench \
		> $(CI_OUT)/$*-bench.log 2>&1; status=$$?; cat $(CI_OUT)/$*-bench.log; \
	if [ $$status -ne 0 ] && grep -q "Text file busy" $(CI_OUT)/$*-bench.log; then \
		echo "bench-$*: a run did not start (Text file busy), running the checks once more"; \
		$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out $(CI_OUT)/$*-bench; \
	else exit $$status; fi

# Both tops' benches side by side for the landing check, each with half the machine's cores
.PHONY: bench-tops
bench-tops:
	@$(MAKE) --no-print-directory -j 2 bench-scene_convolver bench-scene_convolver_strip \
		NUM_THREADS=$$(( $$(nproc) / 2 ))

# Early sign-off: the placed tile, and each top level's synthesized netlist
early-scatter_tile: $(BUILD)/scatter_tile/9_place.def
	@$(SIGNOFF) run signoff/scatter_tile.toml --early $< -j $(NUM_THREADS) --out $(CI_OUT)/scatter_tile-early

$(addprefix early-,$(TOP_LEVELS)): early-%: $(BUILD)/%/synth.v scatter_tile-views
	@$(SIGNOFF) run signoff/$*.toml --early $< -j $(NUM_THREADS) --out $(CI_OUT)/$*-early

include checks/timing.mk
include checks/reset_timing.mk

# Placed cells of every level by class, from the final DEFs, and of each top level with its tiles
CELL_COUNT_OUT := $(BUILD)/cell_count
CELL_COUNT_TOPS := scene_convolver scene_convolver_strip
CELL_COUNT_INPUTS := $(foreach level,scatter_tile $(CELL_COUNT_TOPS),$(BUILD)/$(level)/final.def $(BUILD)/$(level)/synth.v) \
	$(BUILD)/scatter_tile/views/scatter_tile.lef
CELL_COUNT_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef) $(BUILD)/scatter_tile/views/scatter_tile.lef
.PHONY: cell-count cell-count-fault
cell-count: $(CELL_COUNT_INPUTS)
	@tclsh checks/cell_count.tcl $(BUILD) $(CELL_COUNT_OUT) "$(CELL_COUNT_TOPS)" $(CELL_COUNT_LEFS)

# The count is seen to fail on a copy of the tile's DEF in which one synthesized cell has a name
# that no rule knows and one clock tree buffer has a NAND master, and on nothing else: those two
# must be the only cells in no class, and no other level may fail. Each level named in
# CELL_COUNT_FAULT_EXTRA also gets a synthesized cell renamed, which nobody planted, and the
# target must then fail.
CELL_COUNT_FAULT := $(CELL_COUNT_OUT)/fault
CELL_COUNT_FAULT_EXTRA ?=
cell-count-fault: $(CELL_COUNT_INPUTS)
	@rm -rf $(CELL_COUNT_FAULT)
	@mkdir -p $(addprefix $(CELL_COUNT_FAULT)/,scatter_tile $(CELL_COUNT_TOPS))
	@for file in scatter_tile/synth.v $(foreach level,$(CELL_COUNT_TOPS),$(level)/synth.v $(level)/final.def); do \
		ln -sf $(abspath $(BUILD))/$$file $(CELL_COUNT_FAULT)/$$file; done
	@sed -e '0,/^    - _[0-9]*_ /s/^    - _\([0-9]*\)_ /    - stray_\1 /' \
		-e '0,/^    - clkbuf_/s/^\(    - clkbuf_[^ ]*\) sg13g2_buf_[0-9]* /\1 sg13g2_nand2_1 /' \
		$(BUILD)/scatter_tile/final.def > $(CELL_COUNT_FAULT)/scatter_tile/final.def
	@diff $(BUILD)/scatter_tile/final.def $(CELL_COUNT_FAULT)/scatter_tile/final.def \
		| sed -n 's/^>     - \([^ ]*\) .*/\1/p' > $(CELL_COUNT_FAULT)/planted.txt || true
	@grep -q '^stray_' $(CELL_COUNT_FAULT)/planted.txt && grep -q '^clkbuf_' $(CELL_COUNT_FAULT)/planted.txt \
		&& [ $$(wc -l < $(CELL_COUNT_FAULT)/planted.txt) -eq 2 ] \
		|| { echo "cell count fault: the two cells were not planted"; exit 1; }
	@for level in $(CELL_COUNT_FAULT_EXTRA); do \
		sed -i '0,/^    - _\([0-9]*\)_ /s//    - unplanted_\1 /' $(CELL_COUNT_FAULT)/$$level/final.def; \
		grep -m 1 -o '^    - unplanted_[0-9]* [^ ]*' $(CELL_COUNT_FAULT)/$$level/final.def \
			| sed "s/^    - /cell count fault: not planted, in $$level: /" \
			|| { echo "cell count fault: no cell of $$level renamed"; exit 1; }; \
	done
	@if tclsh checks/cell_count.tcl $(CELL_COUNT_FAULT) $(CELL_COUNT_FAULT)/out "$(CELL_COUNT_TOPS)" $(CELL_COUNT_LEFS) \
		> $(CELL_COUNT_FAULT)/cell_count.log 2>&1; then \
		echo "cell count fault: the count passed a DEF with two cells in no class"; exit 1; \
	fi
	@grep -h "^FAIL" $(CELL_COUNT_FAULT)/cell_count.log
	@stray=$$(grep '^stray_' $(CELL_COUNT_FAULT)/planted.txt); clock=$$(grep '^clkbuf_' $(CELL_COUNT_FAULT)/planted.txt); \
	grep -qF "$$stray (no rule for the name" $(CELL_COUNT_FAULT)/cell_count.log \
		&& grep -qF "$$clock (clock name with master sg13g2_nand2_1)" $(CELL_COUNT_FAULT)/cell_count.log \
		|| { echo "cell count fault: the count failed without naming both planted cells ($$stray, $$clock)"; exit 1; }; \
	[ $$(grep -c "^FAIL" $(CELL_COUNT_FAULT)/cell_count.log) -eq 1 ] \
		&& grep -qF "FAIL  scatter_tile: 2 cells in no class: " $(CELL_COUNT_FAULT)/cell_count.log \
		|| { echo "cell count fault: the count failed on more than the planted cells"; exit 1; }; \
	echo "cell count fault: caught, $$stray and $$clock of scatter_tile named and nothing else"

# Each level's hand-off views against two references. The form comes from the release whose pins
# the level keeps: checks/scatter_tile.pins was written from release 1.0's tile views (those of
# release 3.0's build) and checks/scene_convolver.pins from release 2.0's hand-off, which the strip
# derivative keeps too, with the sides and order of its own plan. The positions come from release
# 5.0's build, whose outlines moved the pins (checks/LEVEL-5.0.pins, written by make
# pins-references), and the strip's from its own build (checks/scene_convolver_strip.pins, written
# by make scene_convolver_strip-pins-reference). All are written by the same script.
PINS_RELEASE := 5.0
PINS_LEVELS := scatter_tile scene_convolver scene_convolver_strip
PINS_FORM_scatter_tile := checks/scatter_tile.pins
PINS_FORM_scene_convolver := checks/scene_convolver.pins
PINS_FORM_scene_convolver_strip := checks/scene_convolver.pins
PINS_POSITIONS_scatter_tile := checks/scatter_tile-$(PINS_RELEASE).pins
PINS_POSITIONS_scene_convolver := checks/scene_convolver-$(PINS_RELEASE).pins
PINS_POSITIONS_scene_convolver_strip := checks/scene_convolver_strip.pins
.PHONY: $(addsuffix -pins,$(PINS_LEVELS)) $(addsuffix -pins-fault,$(PINS_LEVELS)) pins-references
.PHONY: scene_convolver_strip-pins-reference
$(addsuffix -pins,$(PINS_LEVELS)): %-pins: %-handoff-folder
	@python3 checks/view_pins.py compare $(PINS_FORM_$*) $(PINS_POSITIONS_$*) $(HANDOFF_OUT)/$* $* $($*_DESIGN)

pins-references: scatter_tile-handoff-folder scene_convolver-handoff-folder
	@for level in scatter_tile scene_convolver; do \
		python3 checks/view_pins.py write checks/$$level-$(PINS_RELEASE).pins $(HANDOFF_OUT)/$$level $$level \
			"Pins of $$level's hand-off views in release $(PINS_RELEASE), whose floorplans and pin scripts are those of commit 73a460d"; \
	done

# The strip's reference names the last commit of the scripts that place its macros and pins, and is
# written only from a checkout in which they are unchanged
STRIP_PIN_SCRIPTS := $(addprefix flow/scene_convolver_strip/,floorplan.tcl macros.tcl pins.tcl)
scene_convolver_strip-pins-reference: scene_convolver_strip-handoff-folder
	@git diff --quiet HEAD -- $(STRIP_PIN_SCRIPTS) \
		|| { echo "pins reference: $(STRIP_PIN_SCRIPTS) differ from the last commit"; exit 1; }
	@commit=$$(git log -1 --format=%h -- $(STRIP_PIN_SCRIPTS)); \
	python3 checks/view_pins.py write $(PINS_POSITIONS_scene_convolver_strip) $(HANDOFF_OUT)/scene_convolver_strip \
		$(scene_convolver_strip_DESIGN) \
		"Pins of scene_convolver_strip's hand-off views, whose floorplan, macro and pin scripts are those of commit $$commit"

# Rows of the integration notes' table of the top pins that moved, release 4.0 (whose pins are
# release 2.0's) against release 5.0
.PHONY: pins-moves
pins-moves:
	@python3 checks/view_pins.py moves checks/scene_convolver.pins checks/scene_convolver-$(PINS_RELEASE).pins

# Rows of the integration notes' table of the strip's pins that moved, release 7.0 (256-word tables)
# against the strip's own reference
.PHONY: strip-pins-moves
strip-pins-moves:
	@python3 checks/view_pins.py moves checks/scene_convolver_strip-7.0.pins $(PINS_POSITIONS_scene_convolver_strip) \
		"Release 7.0" "Release 8.0"

# The comparison is seen to fail on copies of the views. In the top's, the first pin's shape is
# 0.1 um wider, m_axis_tvalid is one track higher, s_axis_tvalid moves past s_axis_tuser and the
# first input of the slow view is an output. The strip's takes the same changes, and clk moves
# past cfg_clk on the north edge. In the tile's, scan_in[0] is on Metal4, psum_out_i[0] one track
# higher than its input, feed_valid one track east and the first input of the slow view an output.
PINS_FAULT := $(CI_OUT)/pins_fault
define pins_fault
$(1)-pins-fault: $(1)-handoff-folder
	@rm -rf $$(PINS_FAULT)/$(1)
	@mkdir -p $$(PINS_FAULT)/$(1)
	@cp $$(HANDOFF_OUT)/$(1)/$$($(1)_DESIGN)*.lib $$(PINS_FAULT)/$(1)/
	@python3 checks/pins_fault.py $$(HANDOFF_OUT)/$(1)/$$($(1)_DESIGN).lef $$(PINS_FAULT)/$(1)/$$($(1)_DESIGN).lef $(2)
	@sed -i '0,/direction : input;/s//direction : output;/' $$(PINS_FAULT)/$(1)/$$($(1)_DESIGN)_slow.lib
	@if python3 checks/view_pins.py compare $$(PINS_FORM_$(1)) $$(PINS_POSITIONS_$(1)) $$(PINS_FAULT)/$(1) $(1) $$($(1)_DESIGN) \
		> $$(PINS_FAULT)/$(1)/check.log 2>&1; then \
		echo "pins fault: the comparison passed changed views of $(1)"; exit 1; fi
	@grep -h "^FAIL" $$(PINS_FAULT)/$(1)/check.log
	@for line in $(3); do \
		grep -q "^FAIL  $$$$line" $$(PINS_FAULT)/$(1)/check.log \
			|| { echo "pins fault: no failure that begins '$$$$line'"; exit 1; }; \
	done
	@echo "pins fault: every planted change of $(1) caught"
endef
$(eval $(call pins_fault,scene_convolver,cfg_clk:wider=0.1 m_axis_tvalid:dy=0.42 s_axis_tvalid:dy=2.52,\
	'lef form: 1 pins differ' 'lef form: pins in another order along the west side' 'lef positions: 3 pins differ' \
	'liberty slow: 1 pins differ'))
$(eval $(call pins_fault,scene_convolver_strip,cfg_clk:wider=0.1 m_axis_tvalid:dy=0.42 s_axis_tvalid:dy=2.52 clk:dx=14.4,\
	'lef form: 1 pins differ.*cfg_clk' 'lef form: pins in another order along the north.*west side' \
	'lef positions: 4 pins differ' 'liberty slow: 1 pins differ'))
$(eval $(call pins_fault,scatter_tile,scan_in[0]:layer=Metal4 psum_out_i[0]:dy=0.42 feed_valid:dx=0.48,\
	'lef form: 1 pins differ.*scan_in\[0\]' 'lef positions: 3 pins differ' 'south x: 1 of 25' \
	'chain offsets: 2 of 112 .*psum_in_i\[0\]' 'liberty slow: 1 pins differ'))

# The flow's own setup and hold slack after fill at every level in both functional modes (the
# 150 MHz grade in 14_fill, 140 MHz in 14_fill_func), at the kit's current Liberty
FLOW_SLACK_LEVELS := scatter_tile scene_convolver scene_convolver_strip
FLOW_SLACK_REPORTS := $(foreach level,$(FLOW_SLACK_LEVELS),$(foreach report,14_fill 14_fill_func,$(BUILD)/$(level)/reports/$(report).timing.txt))
.PHONY: flow-slack flow-slack-fault
flow-slack: $(foreach level,$(FLOW_SLACK_LEVELS),$(BUILD)/$(level)/14_fill.odb)
	@tclsh checks/flow_slack.tcl $(FLOW_SLACK_REPORTS)

# The check is seen to fail on a copy of the tile's report with its setup slack made negative and
# its hold line taken out
FLOW_SLACK_FAULT := $(CI_OUT)/flow_slack_fault
flow-slack-fault: $(BUILD)/scatter_tile/14_fill.odb
	@mkdir -p $(FLOW_SLACK_FAULT)
	@sed -e 's/^worst slack max .*/worst slack max -0.004/' -e '/^worst slack min /d' \
		$(BUILD)/scatter_tile/reports/14_fill.timing.txt > $(FLOW_SLACK_FAULT)/14_fill.timing.txt
	@if tclsh checks/flow_slack.tcl $(FLOW_SLACK_FAULT)/14_fill.timing.txt > $(FLOW_SLACK_FAULT)/check.log 2>&1; then \
		echo "flow slack fault: the check passed a negative slack"; exit 1; fi
	@grep -h "^FAIL" $(FLOW_SLACK_FAULT)/check.log
	@grep -q "^FAIL  .*: setup slack -0.004 ns" $(FLOW_SLACK_FAULT)/check.log \
		&& grep -q "^FAIL  .*: no worst hold slack" $(FLOW_SLACK_FAULT)/check.log \
		|| { echo "flow slack fault: the check failed without naming both faults"; exit 1; }
	@echo "flow slack fault: both faults caught"

# Views of every level: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC
.PHONY: views signoff release
views: $(addsuffix -handoff,$(LEVELS))

# Sign-off of every level, the tile first since the top's check of its levels reads the tile's
# run, and the own checks that the command does not make. Every step runs; any failure fails.
SIGNOFF_LEVELS := scatter_tile $(TOP_LEVELS)
SIGNOFF_STEPS := signoff-scatter_tile scatter_tile-floorplan-check scatter_tile-scan-sim scatter_tile-model-check \
	signoff-scene_convolver scene_convolver-floorplan-check scene_convolver_strip-floorplan-check \
	scene_convolver-scan-sim scene_convolver-model-check scene_convolver-equiv-release \
	cell-count flat-timing reset-timing xprop scene_convolver-clock-phase scatter_tile-pins scene_convolver-pins \
	scene_convolver_strip-pins flow-slack power-goals

# Global routing of the strip ends with no gcell edge over the adjusted capacity, by the router's
# report after its last pass in the stage log. The check is seen to fail on a copy of the tile's
# log with such a report added after its last pass, and on one without its global route.
ROUTE_OVERFLOW_FAULT := $(CI_OUT)/route_overflow_fault
.PHONY: route-overflow route-overflow-fault
route-overflow: $(BUILD)/scene_convolver_strip/11_global_route.odb
	@tclsh checks/route_overflow.tcl scene_convolver_strip $(BUILD)/scene_convolver_strip/logs/11_global_route.log

route-overflow-fault: $(BUILD)/scatter_tile/11_global_route.odb
	@mkdir -p $(ROUTE_OVERFLOW_FAULT)
	@{ cat $(BUILD)/scatter_tile/logs/11_global_route.log; \
		echo "[INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks."; } \
		> $(ROUTE_OVERFLOW_FAULT)/over.log
	@grep -v "GRT-9038" $(BUILD)/scatter_tile/logs/11_global_route.log > $(ROUTE_OVERFLOW_FAULT)/unrouted.log
	@for fault in "over:ended with 2 gcell edges over the adjusted capacity by 3 tracks" "unrouted:holds no global route"; do \
		name=$${fault%%:*}; message=$${fault#*:}; \
		if tclsh checks/route_overflow.tcl fault $(ROUTE_OVERFLOW_FAULT)/$$name.log > $(ROUTE_OVERFLOW_FAULT)/$$name.check 2>&1; then \
			echo "route overflow fault $$name: the check passed a bad log"; exit 1; fi; \
		grep -q "^FAIL  fault: .*$$message" $(ROUTE_OVERFLOW_FAULT)/$$name.check \
			|| { cat $(ROUTE_OVERFLOW_FAULT)/$$name.check; echo "route overflow fault $$name: the check failed without the reason"; exit 1; }; \
		echo "route overflow fault $$name: caught ($$message)"; \
	done

# The strip's sign-off and its own scan and timing checks, after the L's. Its floorplan and pins
# steps stand with the L's above, and the shared steps (cell count, flow slack, power) count it.
SIGNOFF_STEPS += signoff-scene_convolver_strip scene_convolver_strip-scan-sim xprop-strip scene_convolver_strip-model-check \
	scatter_tile-model-check-strip-loads flat-timing-strip reset-timing-strip scene_convolver_strip-clock-phase \
	route-overflow

# Every planted fault of the project at every level, last: the flow's guards, equivalence, the
# simulator's runs, the own checks and the hand-off SDC. Each runs on its own and must end with
# its line that the fault was caught; one that is not caught, or can't run, fails the target.
FAULTS_OUT := $(BUILD)/faults
FAULT_STEPS := $(addsuffix -guards,$(LEVELS)) $(addsuffix -equiv-fault,$(LEVELS)) xprop-fault \
	$(addsuffix -scan-sim-fault,$(LEVELS)) floorplan-check-faults \
	$(addsuffix -model-check-fault,$(MODEL_CHECK_LEVELS)) scatter_tile-model-check-loads-fault \
	scatter_tile-model-check-strip-loads-fault flat-timing-fault flat-timing-strip-fault reset-timing-fault \
	reset-timing-flat-fault reset-timing-strip-flat-fault $(addsuffix -clock-phase-fault,$(PHASE_LEVELS)) \
	cell-count-fault $(addsuffix -pins-fault,$(PINS_LEVELS)) flow-slack-fault route-overflow-fault \
	handoff-sdc-fault power-goals-fault scene_convolver-equiv-release-fault
SIGNOFF_STEPS += faults

.PHONY: faults
faults:
	@mkdir -p $(FAULTS_OUT)
	@caught=0; missed=0; \
	for step in $(FAULT_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step 2>&1 | tee $(FAULTS_OUT)/$$step.log \
			&& tail -n 1 $(FAULTS_OUT)/$$step.log | grep -q "caught"; then \
			caught=$$((caught + 1)); \
		else \
			missed=$$((missed + 1)); echo "=== $$step NOT CAUGHT"; \
		fi; \
	done; \
	echo "faults: $$caught caught, $$missed not caught or not run, of $(words $(FAULT_STEPS)) steps"; \
	test $$missed -eq 0

.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS))
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	@$(SIGNOFF) run signoff/$*.toml -j $(NUM_THREADS) --out $(BUILD)/signoff/$*

signoff: views handoff
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release bars of every level, the tile first, each run in a folder of its own
.PHONY: $(addprefix release-,$(SIGNOFF_LEVELS))
$(addprefix release-,$(SIGNOFF_LEVELS)): release-%:
	@$(SIGNOFF) run signoff/$*.toml --release -j $(NUM_THREADS) --out $(BUILD)/signoff/release_$*

release: views handoff
	@for level in $(SIGNOFF_LEVELS); do $(MAKE) --no-print-directory release-$$level || exit 1; done
