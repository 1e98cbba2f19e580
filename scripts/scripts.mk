FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SCRIPTS_BUILD ?= build/scripts
FLOW_RESULTS ?= build/flow/results
PLACED_DB ?= $(FLOW_RESULTS)/3_3_detail_place.odb
FINAL_DB ?= $(FLOW_RESULTS)/6_final.odb
SCRIPTS_OPENROAD = openroad -exit -no_init -no_splash -threads 3

# The routed database once it exists, else the placed one. Each target prints the one it reads.
LATEST_DB = $(if $(wildcard $(FINAL_DB)),$(FINAL_DB),$(PLACED_DB))
SCAN_DB ?= $(LATEST_DB)
FIGURES_DB ?= $(LATEST_DB)
POWER_DB ?= $(LATEST_DB)
# Parasitics are extracted from the routed database and estimated on any other.
POWER_SPEF ?= $(if $(filter $(FINAL_DB),$(POWER_DB)),extract,estimate)

.PHONY: own-checks scan-shift scan-shift-broken four-state four-state-broken design-figures \
	design-figures-broken clock-insertion clock-insertion-broken clock-slew clock-slew-broken clock-slew-error tree-figures power-ratios \
	power-ratios-broken area-classes unit-area hold-classes hold-classes-broken spare-cells spare-cells-broken

own-checks:
	@status=0; \
	for check in scan-shift scan-shift-broken four-state four-state-broken design-figures design-figures-broken \
		clock-insertion clock-insertion-broken clock-slew clock-slew-broken power-ratios power-ratios-broken \
		hold-classes hold-classes-broken spare-cells spare-cells-broken; do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
			echo "own-checks: $$check passed"; \
		else \
			echo "own-checks: $$check FAILED"; status=1; \
		fi; \
	done; \
	exit $$status

# SCAN SHIFT
SCAN_WORK = $(SCRIPTS_BUILD)/scan_shift

scan-shift:
	@echo "scan-shift: netlist of $(SCAN_DB), ASAP7 Liberty from $(FLOW_HOME), sim/ models"
	@test -f $(SCAN_DB) || { echo "scan-shift: $(SCAN_DB) not found"; exit 1; }
	@mkdir -p $(SCAN_WORK)
	NETLIST_DB=$(SCAN_DB) NETLIST_FILE=$(SCAN_WORK)/sic_top.v $(SCRIPTS_OPENROAD) scripts/write_netlist.tcl > $(SCAN_WORK)/netlist.log 2>&1
	scripts/scan_shift $(SCAN_WORK)/sic_top.v $(SCAN_WORK)

# Chain 3 is cut in the middle of a copy of the netlist. The run must fail on that chain alone.
scan-shift-broken:
	@echo "scan-shift-broken: netlist of $(SCAN_DB) with chain 3 cut"
	@test -f $(SCAN_DB) || { echo "scan-shift-broken: $(SCAN_DB) not found"; exit 1; }
	@mkdir -p $(SCAN_WORK)_broken
	NETLIST_DB=$(SCAN_DB) NETLIST_FILE=$(SCAN_WORK)_broken/whole.v $(SCRIPTS_OPENROAD) scripts/write_netlist.tcl > $(SCAN_WORK)_broken/netlist.log 2>&1
	python3 scripts/scan_break.py $(SCAN_WORK)_broken/whole.v $(SCAN_WORK)_broken/sic_top.v 3
	@if scripts/scan_shift $(SCAN_WORK)_broken/sic_top.v $(SCAN_WORK)_broken > $(SCAN_WORK)_broken/result.log 2>&1; then \
		cat $(SCAN_WORK)_broken/result.log; echo "scan-shift-broken: a cut chain passed"; exit 1; fi
	@cat $(SCAN_WORK)_broken/result.log
	@grep -q "^FAIL  chain  3:" $(SCAN_WORK)_broken/result.log && test "$$(grep -c '^pass  chain' $(SCAN_WORK)_broken/result.log)" = 15 \
		|| { echo "scan-shift-broken: failed, but not on chain 3 alone"; exit 1; }
	@echo "scan-shift-broken: chain 3 failed and the other 15 passed, as they must"

# FOUR-STATE SIMULATION
FOUR_STATE_WORK = $(SCRIPTS_BUILD)/four_state

four-state:
	@echo "four-state: rtl/*.v, sim/*.v"
	scripts/four_state rtl $(FOUR_STATE_WORK)/rtl

# A copy of the RTL in which the AHB slave's wait flop has no reset. hreadyout must turn unknown.
four-state-broken:
	@echo "four-state-broken: rtl/*.v with the reset of wait_q removed"
	@rm -rf $(FOUR_STATE_WORK)/broken_rtl && mkdir -p $(FOUR_STATE_WORK)/broken_rtl
	cp rtl/*.v $(FOUR_STATE_WORK)/broken_rtl/
	perl -0pi -e 's/if \(reset\)(\s+wait_q <= 1.b0;)/if (1'"'"'b0)$$1/' $(FOUR_STATE_WORK)/broken_rtl/sic_ahb_slave.v
	@! cmp -s rtl/sic_ahb_slave.v $(FOUR_STATE_WORK)/broken_rtl/sic_ahb_slave.v || { echo "four-state-broken: the edit found nothing"; exit 1; }
	@if scripts/four_state $(FOUR_STATE_WORK)/broken_rtl $(FOUR_STATE_WORK)/broken > $(FOUR_STATE_WORK)/broken.log 2>&1; then \
		cat $(FOUR_STATE_WORK)/broken.log; echo "four-state-broken: a missing reset passed"; exit 1; fi
	@grep -E "^(UNKNOWN|FOUR STATE)" $(FOUR_STATE_WORK)/broken.log | head -n 6
	@grep -q "^UNKNOWN hreadyout" $(FOUR_STATE_WORK)/broken.log || { echo "four-state-broken: failed, but hreadyout stayed known"; exit 1; }
	@echo "four-state-broken: hreadyout unknown after reset, as it must be"

# DESIGN FIGURES
FIGURES_WORK = $(SCRIPTS_BUILD)/figures

design-figures:
	@echo "design-figures: $(FIGURES_DB), constraints/sic_top.func.sdc"
	@test -f $(FIGURES_DB) || { echo "design-figures: $(FIGURES_DB) not found"; exit 1; }
	DESIGN_DB=$(FIGURES_DB) DESIGN_SDC=constraints/sic_top.func.sdc $(SCRIPTS_OPENROAD) scripts/design_figures.tcl

# Every RVT cell is swapped for SLVT, the Gram SRAM is mirrored and a signal net gets a wire on M8
# in a copy of the database.
design-figures-broken:
	@echo "design-figures-broken: $(FIGURES_DB) with SLVT cells, a mirrored Gram SRAM and a signal wire on M8"
	@test -f $(FIGURES_DB) || { echo "design-figures-broken: $(FIGURES_DB) not found"; exit 1; }
	@mkdir -p $(FIGURES_WORK)
	DESIGN_DB=$(FIGURES_DB) BROKEN_DB=$(FIGURES_WORK)/broken.odb $(SCRIPTS_OPENROAD) scripts/break_figures.tcl
	@if DESIGN_DB=$(FIGURES_WORK)/broken.odb DESIGN_SDC=constraints/sic_top.func.sdc \
		$(SCRIPTS_OPENROAD) scripts/design_figures.tcl > $(FIGURES_WORK)/broken.log 2>&1; then \
		cat $(FIGURES_WORK)/broken.log; echo "design-figures-broken: a broken database passed"; exit 1; fi
	@grep -E "^(pass|FAIL|note|DESIGN)" $(FIGURES_WORK)/broken.log
	@grep -q "^FAIL  SLVT share" $(FIGURES_WORK)/broken.log && grep -q "^FAIL .*u_gram_ram.* pins face east" $(FIGURES_WORK)/broken.log \
		&& grep -q "^FAIL  signal wire paths.* M8 1;" $(FIGURES_WORK)/broken.log \
		|| { echo "design-figures-broken: failed, but not on all three planted faults"; exit 1; }
	@echo "design-figures-broken: SLVT share, Gram SRAM pins and the signal wire on M8 failed, as they must"

# CLOCK INSERTION
# Rising-edge arrival at the flop and SRAM clock pins of the routed database, one OpenROAD session
# a corner, without derates. The constraints leave out set_driving_cell and set_load as the timing
# models' do, so the figures equal the models' clock tree paths.
CLOCK_INSERTION_WORK = $(SCRIPTS_BUILD)/clock_insertion

clock-insertion:
	@echo "clock-insertion: $(FINAL_DB) with extracted parasitics, constraints/sic_top.func.sdc without set_driving_cell and set_load"
	@test -f $(FINAL_DB) || { echo "clock-insertion: $(FINAL_DB) not found"; exit 1; }
	@mkdir -p $(CLOCK_INSERTION_WORK)
	@test $$(grep -c -E '^set_(driving_cell|load) ' constraints/sic_top.func.sdc) -eq 2 \
		|| { echo "clock-insertion: expected one set_driving_cell and one set_load"; exit 1; }
	grep -v -E '^set_(driving_cell|load) ' constraints/sic_top.func.sdc > $(CLOCK_INSERTION_WORK)/model.sdc
	SPEF_DB=$(FINAL_DB) SPEF_FILE=$(CLOCK_INSERTION_WORK)/design.spef $(SCRIPTS_OPENROAD) scripts/extract_spef.tcl \
		> $(CLOCK_INSERTION_WORK)/extract_spef.log 2>&1 || { tail -n 20 $(CLOCK_INSERTION_WORK)/extract_spef.log; exit 1; }
	@status=0; \
	for corner in SS TT FF; do \
		INSERTION_CORNER=$$corner INSERTION_DB=$(FINAL_DB) INSERTION_SPEF=$(CLOCK_INSERTION_WORK)/design.spef \
			INSERTION_SDC=$(CLOCK_INSERTION_WORK)/model.sdc $(SCRIPTS_OPENROAD) scripts/clock_insertion.tcl \
			> $(CLOCK_INSERTION_WORK)/$$corner.log 2>&1 || status=1; \
		grep -E "^(pass|FAIL|note|SPREAD|CLOCK INSERTION)" $(CLOCK_INSERTION_WORK)/$$corner.log \
			|| { echo "clock-insertion: $$corner gave no verdict"; status=1; }; \
	done; \
	exit $$status

# A copy of the SPEF without the clknet_* nets. The slow corner must fail on the clock pins
# whose leaf nets lost their parasitics.
clock-insertion-broken:
	@echo "clock-insertion-broken: $(CLOCK_INSERTION_WORK)/design.spef without the clknet_* nets"
	@test -f $(CLOCK_INSERTION_WORK)/design.spef || { echo "clock-insertion-broken: run clock-insertion first"; exit 1; }
	awk '/^\*NAME_MAP/ { map = 1 } map && /^\*[0-9]+ clknet_/ { drop[$$1] = 1 } /^\*D_NET/ && ($$2 in drop) { skip = 1 } \
		!skip { print } skip && /^\*END/ { skip = 0 }' $(CLOCK_INSERTION_WORK)/design.spef > $(CLOCK_INSERTION_WORK)/broken.spef
	@if INSERTION_CORNER=SS INSERTION_DB=$(FINAL_DB) INSERTION_SPEF=$(CLOCK_INSERTION_WORK)/broken.spef \
		INSERTION_SDC=$(CLOCK_INSERTION_WORK)/model.sdc $(SCRIPTS_OPENROAD) scripts/clock_insertion.tcl \
		> $(CLOCK_INSERTION_WORK)/broken.log 2>&1; then \
		cat $(CLOCK_INSERTION_WORK)/broken.log; echo "clock-insertion-broken: clock nets without parasitics passed"; exit 1; fi
	@grep -E "^(pass|FAIL|CLOCK INSERTION)" $(CLOCK_INSERTION_WORK)/broken.log
	@grep -q "^FAIL .* on leaf nets without parasitics" $(CLOCK_INSERTION_WORK)/broken.log \
		|| { echo "clock-insertion-broken: failed, but not on the parasitics"; exit 1; }
	@echo "clock-insertion-broken: clock pins on nets without parasitics failed, as they must"

# CLOCK SLEW
# One OpenROAD session for each mode and corner on the routed database. The parasitics are
# extracted once, and the kit's single process corner serves all three corners.
CLOCK_SLEW_WORK = $(SCRIPTS_BUILD)/clock_slew
SLEW_SDC_DIR ?= constraints

clock-slew:
	@echo "clock-slew: $(FINAL_DB) with extracted parasitics, $(SLEW_SDC_DIR)/sic_top.func.sdc and sic_top.shift.sdc"
	@test -f $(FINAL_DB) || { echo "clock-slew: $(FINAL_DB) not found"; exit 1; }
	@mkdir -p $(CLOCK_SLEW_WORK)
	rm -f $(CLOCK_SLEW_WORK)/design.spef $(CLOCK_SLEW_WORK)/design.sha256
	SPEF_DB=$(FINAL_DB) SPEF_FILE=$(CLOCK_SLEW_WORK)/design.spef $(SCRIPTS_OPENROAD) scripts/extract_spef.tcl \
		> $(CLOCK_SLEW_WORK)/extract_spef.log 2>&1 || { tail -n 20 $(CLOCK_SLEW_WORK)/extract_spef.log; exit 1; }
	sha256sum < $(FINAL_DB) > $(CLOCK_SLEW_WORK)/design.sha256
	@status=0; \
	for mode in func shift; do \
		for corner in SS TT FF; do \
			log=$(CLOCK_SLEW_WORK)/$$mode.$$corner.log; \
			SLEW_MODE=$$mode SLEW_CORNER=$$corner SLEW_SDC=$(SLEW_SDC_DIR)/sic_top.$$mode.sdc SLEW_DB=$(FINAL_DB) \
				SLEW_SPEF=$(CLOCK_SLEW_WORK)/design.spef $(SCRIPTS_OPENROAD) scripts/clock_slew.tcl > $$log 2>&1 || status=1; \
			grep -E "^(over|FAIL|SLEW|CLOCK SLEW)" $$log || { echo "clock-slew: $$mode $$corner gave no verdict"; status=1; }; \
			grep -q "^CLOCK SLEW PASS" $$log || status=1; \
		done; \
	done; \
	exit $$status

# ESTIMATE AGAINST EXTRACTION
# The tree stage's placement estimate of each clock pin at SS against the final extraction that
# clock-slew made, worst pin of each net. This is a figure for the tree stage's target, no check.
CTS_DB ?= $(FLOW_RESULTS)/4_1_cts.odb

clock-slew-error:
	@echo "clock-slew-error: $(CTS_DB) estimated against $(FINAL_DB) with $(CLOCK_SLEW_WORK)/design.spef"
	@test -f $(CTS_DB) || { echo "clock-slew-error: $(CTS_DB) not found"; exit 1; }
	@test -f $(CLOCK_SLEW_WORK)/design.spef || { echo "clock-slew-error: run clock-slew first"; exit 1; }
	@sha256sum < $(FINAL_DB) | cmp -s - $(CLOCK_SLEW_WORK)/design.sha256 \
		|| { echo "clock-slew-error: $(FINAL_DB) changed since clock-slew, run clock-slew again"; exit 1; }
	ESTIMATE_DB=$(CTS_DB) ESTIMATE_SDC=$(SLEW_SDC_DIR)/sic_top.func.sdc ESTIMATE_TABLE=$(CLOCK_SLEW_WORK)/estimate.txt \
		$(SCRIPTS_OPENROAD) scripts/clock_slew_estimate.tcl > $(CLOCK_SLEW_WORK)/estimate.log 2>&1 \
		|| { tail -n 5 $(CLOCK_SLEW_WORK)/estimate.log; exit 1; }
	ESTIMATE_DB=$(FINAL_DB) ESTIMATE_SDC=$(SLEW_SDC_DIR)/sic_top.func.sdc ESTIMATE_SPEF=$(CLOCK_SLEW_WORK)/design.spef \
		ESTIMATE_TABLE=$(CLOCK_SLEW_WORK)/final.txt $(SCRIPTS_OPENROAD) scripts/clock_slew_estimate.tcl \
		> $(CLOCK_SLEW_WORK)/final.log 2>&1 || { tail -n 5 $(CLOCK_SLEW_WORK)/final.log; exit 1; }
	python3 scripts/clock_slew_error.py $(CLOCK_SLEW_WORK)/estimate.txt $(CLOCK_SLEW_WORK)/final.txt

# TREE FIGURES
# The tree stage's database on its own estimates at each corner: the history branch against the
# registers that launch into it, both bus stages, the flops' spread and the SRAM clock pins
# against the mean arrival, core_clk skew over each flop endpoint's worst setup path, the worst
# clock pin slew and the slacks. Figures, no check.
TREE_WORK = $(SCRIPTS_BUILD)/tree

tree-figures:
	@echo "tree-figures: $(CTS_DB) on placement estimates, constraints/sic_top.func.sdc"
	@test -f $(CTS_DB) || { echo "tree-figures: $(CTS_DB) not found"; exit 1; }
	@mkdir -p $(TREE_WORK)
	@status=0; \
	for corner in SS TT FF; do \
		TREE_DB=$(CTS_DB) TREE_CORNER=$$corner TREE_SDC=constraints/sic_top.func.sdc $(SCRIPTS_OPENROAD) \
			scripts/tree_figures.tcl > $(TREE_WORK)/$$corner.log 2>&1 || status=1; \
		grep -E "^($$corner |TREE FIGURES)" $(TREE_WORK)/$$corner.log || status=1; \
		grep -q "^TREE FIGURES DONE" $(TREE_WORK)/$$corner.log || status=1; \
	done; \
	exit $$status

# A copy of the SPEF in which the clock leaf net with the most capacitance among those that feed
# only flops carries ten times its resistance and capacitance, as if it ran ten times as far. The
# functional SS session must fail on that net's pins, and elsewhere only on the pins that the
# unedited run failed. Until run 13 the first such net in the file was edited, and run 13's first
# one stayed under the limit at ten times its length.
clock-slew-broken:
	@echo "clock-slew-broken: $(CLOCK_SLEW_WORK)/design.spef with one clock leaf net ten times as long"
	@for file in design.spef design.sha256 func.SS.log; do \
		test -f $(CLOCK_SLEW_WORK)/$$file || { echo "clock-slew-broken: $(CLOCK_SLEW_WORK)/$$file missing, run clock-slew first"; exit 1; }; \
	done
	@sha256sum < $(FINAL_DB) | cmp -s - $(CLOCK_SLEW_WORK)/design.sha256 \
		|| { echo "clock-slew-broken: $(FINAL_DB) changed since clock-slew, run clock-slew again"; exit 1; }
	rm -f $(CLOCK_SLEW_WORK)/broken.net
	awk -v factor=10 -v picked=$(CLOCK_SLEW_WORK)/broken.net ' \
		FNR == 1 { pass++ } \
		/^\*NAME_MAP/ { map = 1 } \
		map && /^\*[0-9]+ / { name[$$1] = $$2 } \
		/^\*D_NET/ { map = 0; block = 1; lines = 0; flops = 0; others = 0 } \
		!block { if (pass == 2) print; next } \
		{ line[++lines] = $$0 } \
		/^\*I / && $$3 == "I" { if ($$2 ~ /:CLK$$/ && $$NF !~ /^ICG/) flops++; else others++ } \
		/^\*END/ { \
			split(line[1], head, " "); \
			block = 0; \
			if (pass == 1) { \
				if (name[head[2]] ~ /^clknet_/ && flops >= 8 && !others && head[3] + 0 > most) { most = head[3] + 0; chosen = head[2] } \
				next; \
			} \
			edit = head[2] == chosen; \
			if (edit) print name[head[2]] > picked; \
			for (i = 1; i <= lines; i++) { \
				$$0 = line[i]; \
				if (/^\*CAP/ || /^\*RES/) section = $$1; else if (/^\*/) section = ""; \
				if (edit && (i == 1 || (section != "" && /^[0-9]/))) $$NF = $$NF * factor; \
				print; \
			} \
		}' $(CLOCK_SLEW_WORK)/design.spef $(CLOCK_SLEW_WORK)/design.spef > $(CLOCK_SLEW_WORK)/broken.spef
	@test -s $(CLOCK_SLEW_WORK)/broken.net || { echo "clock-slew-broken: no clock leaf net found to edit"; exit 1; }
	@echo "clock-slew-broken: edited net $$(cat $(CLOCK_SLEW_WORK)/broken.net)"
	@if SLEW_MODE=func SLEW_CORNER=SS SLEW_SDC=$(SLEW_SDC_DIR)/sic_top.func.sdc SLEW_DB=$(FINAL_DB) \
		SLEW_SPEF=$(CLOCK_SLEW_WORK)/broken.spef $(SCRIPTS_OPENROAD) scripts/clock_slew.tcl > $(CLOCK_SLEW_WORK)/broken.log 2>&1; then \
		grep -E "^(SLEW|CLOCK SLEW)" $(CLOCK_SLEW_WORK)/broken.log; echo "clock-slew-broken: a ten times longer leaf net passed"; exit 1; fi
	@grep -E "^(over|FAIL|SLEW|CLOCK SLEW)" $(CLOCK_SLEW_WORK)/broken.log
	@net=$$(cat $(CLOCK_SLEW_WORK)/broken.net); \
	grep -q "^over .*, net $$net$$" $(CLOCK_SLEW_WORK)/broken.log \
		|| { echo "clock-slew-broken: failed, but not on $$net"; exit 1; }; \
	grep "^over " $(CLOCK_SLEW_WORK)/broken.log | grep -v ", net $$net$$" | sort > $(CLOCK_SLEW_WORK)/broken.others; \
	grep "^over " $(CLOCK_SLEW_WORK)/func.SS.log | grep -v ", net $$net$$" | sort | cmp -s - $(CLOCK_SLEW_WORK)/broken.others \
		|| { echo "clock-slew-broken: pins off $$net changed from the unedited run"; exit 1; }; \
	grep -q "^FAIL " $(CLOCK_SLEW_WORK)/broken.log && ! grep "^FAIL " $(CLOCK_SLEW_WORK)/broken.log | grep -v -q "over their limit" \
		|| { echo "clock-slew-broken: failed on more than the limit"; exit 1; }; \
	echo "clock-slew-broken: the pins of $$net went over the limit, and nothing else changed, as it must be"

# AREA BY CLASS
# Standard-cell area by class at each stage from detail placement on, and the cells of the routed
# database with setup slack to spare at SS. A report, not a check.
AREA_WORK = $(SCRIPTS_BUILD)/area

area-classes:
	@echo "area-classes: $(FLOW_RESULTS), slack from $(FINAL_DB) with extracted parasitics and constraints/sic_top.func.sdc"
	@mkdir -p $(AREA_WORK)
	SPEF_DB=$(FINAL_DB) SPEF_FILE=$(AREA_WORK)/design.spef $(SCRIPTS_OPENROAD) scripts/extract_spef.tcl \
		> $(AREA_WORK)/extract_spef.log 2>&1 || { tail -n 20 $(AREA_WORK)/extract_spef.log; exit 1; }
	AREA_RESULTS=$(FLOW_RESULTS) AREA_SPEF=$(AREA_WORK)/design.spef AREA_SDC=constraints/sic_top.func.sdc \
		$(SCRIPTS_OPENROAD) scripts/area_classes.tcl > $(AREA_WORK)/area.log 2>&1; status=$$?; \
		grep -v -E "^(\[|Warning)" $(AREA_WORK)/area.log; \
		test $$status -eq 0 && grep -q "^AREA CLASSES DONE" $(AREA_WORK)/area.log

# AREA BY UNIT
# Synthesized cells, area and flops by unit, UNIT_DEPTH levels of hierarchy down, with the flops
# whose QN drives nothing but one inverter. A report, not a check.
FLOW_REPORTS ?= build/flow/reports
UNIT_DEPTH ?= 2

unit-area:
	@echo "unit-area: $(FLOW_RESULTS)/1_synth.v with areas from $(FLOW_REPORTS)/1_synth_stat.txt"
	@$(PYTHON) scripts/unit_area.py $(FLOW_RESULTS)/1_synth.v $(FLOW_REPORTS)/1_synth_stat.txt sic_top $(UNIT_DEPTH)

# HOLD CLASSES
# Hold cells of the routed database by master, by the class of the endpoint that each one protects
# and, for functional endpoints, by launching and capturing unit. Timing is at FF on the final
# stage's parasitics, in both modes. The verdict fails when a hold cell cannot be traced.
# FINAL_DB=build/flow/results/4_1_cts.odb FINAL_SPEF=estimate reads the tree stage on its estimates.
HOLD_WORK = $(SCRIPTS_BUILD)/hold
FINAL_SPEF ?= $(FLOW_RESULTS)/6_final.spef
HOLD_ENV = HOLD_SPEF=$(FINAL_SPEF) HOLD_FUNC_SDC=constraints/sic_top.func.sdc HOLD_SHIFT_SDC=constraints/sic_top.shift.sdc

hold-classes:
	@echo "hold-classes: $(FINAL_DB) with $(FINAL_SPEF) at FF, constraints/sic_top.func.sdc and sic_top.shift.sdc"
	@test -f $(FINAL_DB) || { echo "hold-classes: $(FINAL_DB) not found"; exit 1; }
	@mkdir -p $(HOLD_WORK)
	@$(HOLD_ENV) HOLD_DB=$(FINAL_DB) $(SCRIPTS_OPENROAD) scripts/hold_buffers.tcl > $(HOLD_WORK)/hold.log 2>&1; status=$$?; \
		grep -v -E "^(\[|Warning)" $(HOLD_WORK)/hold.log; \
		test $$status -eq 0 && grep -q "^HOLD CLASSES PASS" $(HOLD_WORK)/hold.log

# Three hold cells are cut from their loads in a copy of the database. The run must fail on those
# three, and on any hold cell before them in a chain.
hold-classes-broken:
	@echo "hold-classes-broken: $(FINAL_DB) with three hold cells cut from their loads"
	@test -f $(FINAL_DB) || { echo "hold-classes-broken: $(FINAL_DB) not found"; exit 1; }
	@mkdir -p $(HOLD_WORK)
	HOLD_DB=$(FINAL_DB) BROKEN_DB=$(HOLD_WORK)/broken.odb $(SCRIPTS_OPENROAD) scripts/break_hold.tcl > $(HOLD_WORK)/break.log 2>&1 \
		|| { tail -n 5 $(HOLD_WORK)/break.log; exit 1; }
	@grep "cut from its loads" $(HOLD_WORK)/break.log | sed 's/ cut from its loads//' | sort > $(HOLD_WORK)/broken.cut
	@test "$$(wc -l < $(HOLD_WORK)/broken.cut)" = 3 || { echo "hold-classes-broken: three hold cells were not cut"; exit 1; }
	@if $(HOLD_ENV) HOLD_DB=$(HOLD_WORK)/broken.odb $(SCRIPTS_OPENROAD) scripts/hold_buffers.tcl > $(HOLD_WORK)/broken.log 2>&1; then \
		grep "^HOLD CLASSES" $(HOLD_WORK)/broken.log; echo "hold-classes-broken: cut hold cells passed"; exit 1; fi
	@grep -E "^(FAIL|HOLD CLASSES)" $(HOLD_WORK)/broken.log
	@grep "^FAIL " $(HOLD_WORK)/broken.log | sed -E 's/^FAIL  ([^:]+):.*/\1/' | sort | comm -13 - $(HOLD_WORK)/broken.cut \
		| { ! grep -q .; } && grep -q "^HOLD CLASSES FAIL: " $(HOLD_WORK)/broken.log \
		|| { echo "hold-classes-broken: failed, but not on the three cut cells"; exit 1; }
	@echo "hold-classes-broken: the three cut hold cells failed, as they must"

# SPARE CELLS
# The spares of a database against the insertion record of the detail placement stage: counts,
# ties, open outputs, chains and clock, dont_touch, placement and the distance from every standard
# cell to a spare flop. The final database unless SPARE_DB names another, such as the placed one.
SPARE_WORK = $(SCRIPTS_BUILD)/spare_cells
SPARE_DB ?= $(FINAL_DB)
SPARE_RECORD ?= $(FLOW_REPORTS)/3_3_detail_place.spare_cells.txt
SPARE_ENV = SPARE_RECORD=$(SPARE_RECORD)

spare-cells:
	@echo "spare-cells: $(SPARE_DB) against $(SPARE_RECORD)"
	@mkdir -p $(SPARE_WORK)
	@$(SPARE_ENV) SPARE_DB=$(SPARE_DB) $(SCRIPTS_OPENROAD) scripts/spare_cells.tcl > $(SPARE_WORK)/check.log 2>&1; status=$$?; \
		grep -v -E "^(\[|Warning)" $(SPARE_WORK)/check.log; \
		test $$status -eq 0 && grep -q "^SPARE CELLS PASS" $(SPARE_WORK)/check.log

# A copy of the database with one spare input cut from its tie, one spare moved by 1.08 um, one
# spare output driving an inverter and one spare swapped to another threshold voltage. The run
# must fail on those four alone.
spare-cells-broken:
	@echo "spare-cells-broken: $(SPARE_DB) with a spare cut, moved, loaded and resized"
	@test -f $(SPARE_DB) || { echo "spare-cells-broken: $(SPARE_DB) not found"; exit 1; }
	@mkdir -p $(SPARE_WORK)
	rm -f $(SPARE_WORK)/broken.odb
	SPARE_DB=$(SPARE_DB) BROKEN_DB=$(SPARE_WORK)/broken.odb $(SCRIPTS_OPENROAD) scripts/break_spares.tcl \
		> $(SPARE_WORK)/break.log 2>&1 || { tail -n 5 $(SPARE_WORK)/break.log; exit 1; }
	@if $(SPARE_ENV) SPARE_DB=$(SPARE_WORK)/broken.odb $(SCRIPTS_OPENROAD) scripts/spare_cells.tcl > $(SPARE_WORK)/broken.log 2>&1; then \
		grep "^SPARE CELLS" $(SPARE_WORK)/broken.log; echo "spare-cells-broken: a broken database passed"; exit 1; fi
	@grep -E "^(FAIL|SPARE CELLS)" $(SPARE_WORK)/broken.log
	@grep -q "^FAIL  spare inputs not tied to a tie of their group: 1 spare_g000_nand2_0/A$$" $(SPARE_WORK)/broken.log \
		&& grep -q "^FAIL  spares moved since insertion: 1 spare_g000_inv_0 by 1.080 um$$" $(SPARE_WORK)/broken.log \
		&& grep -q "^FAIL  spare outputs loaded: 1 spare_g000_buf_0/Y to broken_load_net$$" $(SPARE_WORK)/broken.log \
		&& grep -q "^FAIL  spares resized since insertion: 1 spare_g000_aoi21_0 AOI21x1_ASAP7_75t_L for AOI21x1_ASAP7_75t_R$$" \
			$(SPARE_WORK)/broken.log \
		&& grep -q "^SPARE CELLS FAIL: 4$$" $(SPARE_WORK)/broken.log \
		|| { echo "spare-cells-broken: failed, but not on the four planted faults alone"; exit 1; }
	@echo "spare-cells-broken: the cut, moved, loaded and resized spares failed, as they must"

# POWER RATIOS
POWER_WORK = $(SCRIPTS_BUILD)/power

power-ratios:
	@echo "power-ratios: $(POWER_DB), parasitics $(POWER_SPEF), tb/sic_tb.sv runs workload, partial and idle"
	scripts/power_ratios $(POWER_DB) $(POWER_SPEF) $(POWER_WORK)

# Idle activity stands in for full load, so the ratios must fail.
power-ratios-broken:
	@echo "power-ratios-broken: $(POWER_WORK)/*.power with idle taken as full load"
	@for run in workload partial idle; do \
		test -f $(POWER_WORK)/$$run.power || { echo "power-ratios-broken: $(POWER_WORK)/$$run.power missing, run power-ratios first"; exit 1; }; \
	done
	@if python3 scripts/power_compare.py $(POWER_WORK)/idle.power $(POWER_WORK)/partial.power $(POWER_WORK)/workload.power \
		> $(POWER_WORK)/broken.log 2>&1; then cat $(POWER_WORK)/broken.log; echo "power-ratios-broken: swapped runs passed"; exit 1; fi
	@cat $(POWER_WORK)/broken.log
	@grep -q "^FAIL  idle" $(POWER_WORK)/broken.log || { echo "power-ratios-broken: failed, but not on the idle ratio"; exit 1; }
	@echo "power-ratios-broken: the idle ratio failed, as it must"

.PHONY: FORCE
FORCE:
