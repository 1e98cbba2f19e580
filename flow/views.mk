.PHONY: views views-update views-checksums views-check views-check-broken views-check-spares views-check-spares-broken

# HAND-OFF VIEWS
# Built from the final database into the build folder. LEF, Liberty and the mode SDCs are committed
# under views/ by views-update, and GDS, netlist and SPEF are handed over by their checksums.
# A copy of a final database elsewhere is read with VIEWS_RESULTS and VIEWS_BUILD on the command line.
VIEWS_RESULTS ?= $(RESULTS_DIR)
VIEWS_BUILD ?= $(FLOW_BUILD)/views
VIEW_CORNERS := SS TT FF
VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads 3
VIEW_LEF := $(VIEWS_BUILD)/sic_top.lef
VIEW_LIBERTIES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/sic_top_$(corner).lib $(VIEWS_BUILD)/sic_top_$(corner)_early.lib)
VIEW_SDCS := $(VIEWS_BUILD)/sic_top.func.sdc $(VIEWS_BUILD)/sic_top.shift.sdc
VIEW_SPARES := $(VIEWS_BUILD)/sic_top.spares.csv
VIEW_FILES := $(VIEW_LEF) $(VIEW_LIBERTIES) $(VIEW_SDCS) $(VIEW_SPARES)

# A trial database without routing can't be extracted. With VIEWS_PARASITICS = placement its views
# are built from placement estimates, without SPEF, and are never committed.
VIEWS_PARASITICS ?= spef
ifeq ($(VIEWS_PARASITICS),spef)
VIEWS_SPEF := $(VIEWS_BUILD)/sic_top.spef
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/sic_top_$(corner).spef)
else ifeq ($(VIEWS_PARASITICS),placement)
VIEWS_SPEF :=
VIEW_SPEFS :=
else
$(error VIEWS_PARASITICS is spef or placement)
endif
export VIEWS_RESULTS VIEWS_BUILD VIEWS_PARASITICS VIEWS_SPEF

VIEWS_INPUTS := $(VIEWS_RESULTS)/6_final.odb $(VIEWS_SPEF) flow/views_common.tcl
VIEWS_VARIABLES := VIEWS_PARASITICS MACRO_NAMES

# views_run(script, log)
views_run = $(VIEWS_OPENROAD) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }

views: $(VIEW_FILES) $(VIEW_SPEFS) $(VIEWS_RESULTS)/6_final.gds $(VIEWS_RESULTS)/6_final.v
	@ls -l $^

views-update: $(VIEW_FILES)
	@test "$(VIEWS_PARASITICS)" = spef || { echo "views-update: views from placement estimates are not committed"; exit 1; }
	cp $^ views/

views-checksums: $(VIEWS_RESULTS)/6_final.gds $(VIEWS_RESULTS)/6_final.v $(VIEW_SPEFS)
	@cd $(FLOW_BUILD) && sha256sum $(patsubst $(FLOW_BUILD)/%,%,$^)

# TIMING MODEL CONSTRAINTS
# The timing models are written from the func SDC less two commands, derived here so that it never
# drifts from the func SDC. The driving cell of the clock port would count into every arc, and the
# model script hangs its own loads on the outputs, one for each point of the tables.
# The check SDC keeps the load, since it times the block itself against the model.
$(VIEWS_BUILD)/sic_top.model.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v -E '^set_(driving_cell|load) ' $< > $@.tmp
	@test $$(grep -c -E '^set_(driving_cell|load) ' $<) -eq 2 || { echo "$<: expected one set_driving_cell and one set_load"; exit 1; }
	mv $@.tmp $@

$(VIEWS_BUILD)/sic_top.check.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v -E '^set_driving_cell ' $< > $@.tmp
	mv $@.tmp $@

# SPEF
$(eval $(call input_stamp,views_spef,$(VIEWS_RESULTS)/6_final.odb flow/views_extract.tcl $(PLATFORM_DIR)/rcx_patterns.rules,))

$(VIEWS_BUILD)/sic_top.spef: $(STAMP_DIR)/views_spef.inputs
	@mkdir -p $(@D) $(LOG_DIR)
	$(call views_run,flow/views_extract.tcl,views_spef)

# The kit has one extraction rule file with a single process corner, so the three corners share
# one extraction and their SPEF files are links to it.
$(VIEWS_BUILD)/sic_top_%.spef: $(VIEWS_BUILD)/sic_top.spef
	ln -f $< $@

# LEF
$(eval $(call input_stamp,views_lef,$(VIEWS_RESULTS)/6_final.odb flow/views_lef.tcl,))

$(VIEW_LEF): $(STAMP_DIR)/views_lef.inputs
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW_LEF=$@ $(call views_run,flow/views_lef.tcl,views_lef)

# SPARE CELLS
# The spares that a metal-only change may use, by instance, master, origin and group.
$(eval $(call input_stamp,views_spares,$(VIEWS_RESULTS)/6_final.odb flow/views_spares.tcl,))

$(VIEW_SPARES): $(STAMP_DIR)/views_spares.inputs
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW_SPARES=$@ $(call views_run,flow/views_spares.tcl,views_spares)

# TIMING SESSIONS
# views_session(name, target, inputs, script, settings)
define views_session
$(eval $(call input_stamp,$(1),$(VIEWS_INPUTS) $(3) $(4),$(VIEWS_VARIABLES)))
$(2) &: $(STAMP_DIR)/$(1).inputs
	@mkdir -p $$(@D) $(LOG_DIR)
	$(5) $(call views_run,$(4),$(1))
endef

# LIBERTY
# One session a corner writes the late model (sic_top_SS.lib) and the early one (sic_top_SS_early.lib).
$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_session,views_liberty_$(corner),\
	$(VIEWS_BUILD)/sic_top_$(corner).lib $(VIEWS_BUILD)/sic_top_$(corner)_early.lib,\
	$(VIEWS_BUILD)/sic_top.model.sdc,flow/views_liberty.tcl,\
	VIEW_CORNER=$(corner) VIEW_LIBERTY=$(VIEWS_BUILD)/sic_top_$(corner).lib \
	VIEW_EARLY_LIBERTY=$(VIEWS_BUILD)/sic_top_$(corner)_early.lib VIEW_MODEL_SDC=$(VIEWS_BUILD)/sic_top.model.sdc)))

# MODE SDC
$(eval $(call views_session,views_sdc_func,$(VIEWS_BUILD)/sic_top.func.sdc,$(SDC_FILE) /opt/signoff/sdc.tcl,\
	flow/views_sdc.tcl,VIEW_SDC=$(VIEWS_BUILD)/sic_top.func.sdc VIEW_MODE_SDC=$(SDC_FILE)))
$(eval $(call views_session,views_sdc_shift,$(VIEWS_BUILD)/sic_top.shift.sdc,$(SHIFT_SDC_FILE) /opt/signoff/sdc.tcl,\
	flow/views_sdc.tcl,VIEW_SDC=$(VIEWS_BUILD)/sic_top.shift.sdc VIEW_MODE_SDC=$(SHIFT_SDC_FILE)))

# INTEGRATION CHECK
# The views are read as an integrator reads them: LEF and Liberty pins against each other, then a
# wrapper around each model timed at each corner against the block's own derated timing of every
# output and a sample of inputs.
VIEWS_ARC_BOUND_PS := 5
VIEWS_CHECK := $(VIEWS_BUILD)/check
VIEW_SIDES := late early
comma := ,
export VIEWS_ARC_BOUND_PS

# The models are timed at ideal edges. The block is timed again with the slowest edge that the port
# budget's driver gives: BUFx4_ASAP7_75t_R from a 5 ps edge into the heaviest input pin (scan_in[13],
# 13.7 fF) and the budget's 5 fF, from the cell's transition tables at each corner, rounded up.
VIEWS_SLOW_EDGE_PS_SS := 80
VIEWS_SLOW_EDGE_PS_TT := 50
VIEWS_SLOW_EDGE_PS_FF := 35

# views_check_run(corner, side, liberty, log)
views_check_run = VIEW_CORNER=$(1) VIEW_SIDE=$(2) VIEW_LEF=$(VIEW_LEF) VIEW_LIBERTY=$(3) \
	VIEW_ARCS=$(VIEWS_CHECK)/block_$(1).arcs VIEW_WRAPPER=$(VIEWS_CHECK)/wrapper_$(1)_$(2).v \
	$(VIEWS_OPENROAD) flow/views_check.tcl > $(4) 2>&1

$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_session,views_arcs_$(corner),$(VIEWS_CHECK)/block_$(corner).arcs,\
	$(VIEWS_BUILD)/sic_top.check.sdc,flow/views_block_arcs.tcl,\
	VIEW_CORNER=$(corner) VIEW_ARCS=$(VIEWS_CHECK)/block_$(corner).arcs VIEW_CHECK_SDC=$(VIEWS_BUILD)/sic_top.check.sdc \
	VIEW_SLOW_EDGE_PS=$(VIEWS_SLOW_EDGE_PS_$(corner)))))

# The spare list must equal the insertion record of the detail placement stage, line for line.
VIEWS_SPARE_RECORD ?= $(REPORTS_DIR)/3_3_detail_place.spare_cells.txt
VIEWS_SPARES_CHECKED ?= $(VIEW_SPARES)

views-check-spares: $(VIEW_SPARES)
	@mkdir -p $(VIEWS_CHECK)
	@test -f $(VIEWS_SPARE_RECORD) || { echo "views-check: $(VIEWS_SPARE_RECORD) not found"; exit 1; }
	@awk -F, 'NR > 2 { print $$1, $$2, $$3, $$4, $$5 }' $(VIEWS_SPARES_CHECKED) | sort > $(VIEWS_CHECK)/spares.list
	@sort $(VIEWS_SPARE_RECORD) > $(VIEWS_CHECK)/spares.record
	@cmp -s $(VIEWS_CHECK)/spares.list $(VIEWS_CHECK)/spares.record || { echo "FAIL  $(notdir $(VIEWS_SPARES_CHECKED)):" \
		"$$(diff $(VIEWS_CHECK)/spares.record $(VIEWS_CHECK)/spares.list | grep -c '^[<>]') lines differ from the insertion record"; exit 1; }
	@echo "views-check spares: $$(wc -l < $(VIEWS_CHECK)/spares.list) spare cells as inserted"

# A copy of the list with one spare 54 nm further east must fail.
views-check-spares-broken: $(VIEW_SPARES)
	@mkdir -p $(VIEWS_CHECK)
	awk -F, -v OFS=, 'NR == 3 { $$3 = sprintf("%.3f", $$3 + 0.054) } { print }' $(VIEW_SPARES) > $(VIEWS_CHECK)/spares_broken.csv
	! $(MAKE) --no-print-directory views-check-spares VIEWS_SPARES_CHECKED=$(VIEWS_CHECK)/spares_broken.csv
	@echo "views-check-spares-broken: a moved spare failed, as it must"

views-check: $(VIEW_LEF) $(VIEW_LIBERTIES) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/block_$(corner).arcs) views-check-spares
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
		for side in $(VIEW_SIDES); do \
			liberty=$(VIEWS_BUILD)/sic_top_$$corner$$(test $$side = early && echo _early).lib; \
			log=$(VIEWS_CHECK)/check_$${corner}_$$side.log; \
			$(call views_check_run,$${corner},$${side},$$liberty,$$log) || status=1; \
			grep -E "^(FAIL|largest|slow|views-check)" $$log; \
		done; \
	done; \
	exit $$status

# views_broken(fault, side, line): the check must fail on a broken copy of the SS model, at the line
# that names the fault and at no other. A crash does not count.
define views_broken
	tclsh flow/views_break.tcl $(1) $(VIEWS_BUILD)/sic_top_SS$(if $(filter early,$(2)),_early).lib $(VIEWS_CHECK)/$(1)_SS_$(2).lib
	! $(call views_check_run,SS,$(2),$(VIEWS_CHECK)/$(1)_SS_$(2).lib,$(VIEWS_CHECK)/$(1)_SS_$(2).log)
	grep -E "^(FAIL|views-check)" $(VIEWS_CHECK)/$(1)_SS_$(2).log
	grep -q -F "$(3)" $(VIEWS_CHECK)/$(1)_SS_$(2).log
	grep -q -E "^views-check SS $(2): $(if $(filter direction,$(1)),[0-9]+,1) failed" $(VIEWS_CHECK)/$(1)_SS_$(2).log
endef

# A flipped pin, then 50 ps on a long arc, a short arc, a setup value and a hold value, each on the
# model whose side it harms.
views-check-broken: $(VIEW_LEF) $(VIEWS_BUILD)/sic_top_SS.lib $(VIEWS_BUILD)/sic_top_SS_early.lib $(VIEWS_CHECK)/block_SS.arcs \
	views-check-spares-broken
	$(call views_broken,direction,late,FAIL  pin tx_tvalid: direction input in the LEF$(comma) output in the Liberty)
	$(call views_broken,clock_to_output,late,FAIL  arc cancel_tdata[0] clock_to_output rise core_clk:)
	$(call views_broken,clock_to_output,early,FAIL  arc cancel_tdata[0] clock_to_output_min rise core_clk:)
	$(call views_broken,setup,late,FAIL  arc tx_tdata[0] setup rise core_clk:)
	$(call views_broken,hold,early,FAIL  arc tx_tdata[0] hold rise core_clk:)
	@echo "views-check-broken: all five faults failed the check, each at its own arc, as they must"
