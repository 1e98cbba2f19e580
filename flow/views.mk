.PHONY: views views-update views-checksums views-check views-check-broken

# HAND-OFF VIEWS
# Built from the final database into the build folder. LEF, Liberty and the mode SDCs are committed
# under views/ by views-update, and GDS, netlist and SPEF are handed over by their checksums.
VIEWS_BUILD := $(FLOW_BUILD)/views
VIEW_CORNERS := SS TT FF
VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads 3
VIEW_LEF := $(VIEWS_BUILD)/sic_top.lef
VIEW_LIBERTIES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/sic_top_$(corner).lib)
VIEW_SDCS := $(VIEWS_BUILD)/sic_top.func.sdc $(VIEWS_BUILD)/sic_top.shift.sdc
VIEW_FILES := $(VIEW_LEF) $(VIEW_LIBERTIES) $(VIEW_SDCS)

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
export VIEWS_BUILD VIEWS_PARASITICS VIEWS_SPEF

VIEWS_INPUTS := $(RESULTS_DIR)/6_final.odb $(VIEWS_SPEF) flow/views_common.tcl
VIEWS_VARIABLES := VIEWS_PARASITICS MACRO_NAMES

# views_run(script, log)
views_run = $(VIEWS_OPENROAD) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }

views: $(VIEW_FILES) $(VIEW_SPEFS) $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.v
	@ls -l $^

views-update: $(VIEW_FILES)
	@test "$(VIEWS_PARASITICS)" = spef || { echo "views-update: views from placement estimates are not committed"; exit 1; }
	cp $^ views/

views-checksums: $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.v $(VIEW_SPEFS)
	@cd $(FLOW_BUILD) && sha256sum $(patsubst $(FLOW_BUILD)/%,%,$^)

# TIMING MODEL CONSTRAINTS
# The timing models are written from the func SDC less two commands, derived here so that it never
# drifts from the func SDC. write_timing_model counts the driving cell of the clock port into every
# arc, and a port load that is read ahead of the parasitics stays in the output nets after the model
# takes it off, so the clock-to-output tables would count it twice (14 ps at 5 fF on a trial database).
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
$(eval $(call input_stamp,views_spef,$(RESULTS_DIR)/6_final.odb flow/views_extract.tcl $(PLATFORM_DIR)/rcx_patterns.rules,))

$(VIEWS_BUILD)/sic_top.spef: $(STAMP_DIR)/views_spef.inputs
	@mkdir -p $(@D) $(LOG_DIR)
	$(call views_run,flow/views_extract.tcl,views_spef)

# The kit has one extraction rule file with a single process corner, so the three corners share
# one extraction and their SPEF files are links to it.
$(VIEWS_BUILD)/sic_top_%.spef: $(VIEWS_BUILD)/sic_top.spef
	ln -f $< $@

# LEF
$(eval $(call input_stamp,views_lef,$(RESULTS_DIR)/6_final.odb flow/views_lef.tcl,))

$(VIEW_LEF): $(STAMP_DIR)/views_lef.inputs
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW_LEF=$@ $(call views_run,flow/views_lef.tcl,views_lef)

# TIMING SESSIONS
# views_session(name, target, inputs, script, settings)
define views_session
$(eval $(call input_stamp,$(1),$(VIEWS_INPUTS) $(3) $(4),$(VIEWS_VARIABLES)))
$(2): $(STAMP_DIR)/$(1).inputs
	@mkdir -p $$(@D) $(LOG_DIR)
	$(5) $(call views_run,$(4),$(1))
endef

# LIBERTY
$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_session,views_liberty_$(corner),$(VIEWS_BUILD)/sic_top_$(corner).lib,\
	$(VIEWS_BUILD)/sic_top.model.sdc,flow/views_liberty.tcl,\
	VIEW_CORNER=$(corner) VIEW_LIBERTY=$(VIEWS_BUILD)/sic_top_$(corner).lib VIEW_MODEL_SDC=$(VIEWS_BUILD)/sic_top.model.sdc)))

# MODE SDC
$(eval $(call views_session,views_sdc_func,$(VIEWS_BUILD)/sic_top.func.sdc,$(SDC_FILE) /opt/signoff/sdc.tcl,\
	flow/views_sdc.tcl,VIEW_SDC=$(VIEWS_BUILD)/sic_top.func.sdc VIEW_MODE_SDC=$(SDC_FILE)))
$(eval $(call views_session,views_sdc_shift,$(VIEWS_BUILD)/sic_top.shift.sdc,$(SHIFT_SDC_FILE) /opt/signoff/sdc.tcl,\
	flow/views_sdc.tcl,VIEW_SDC=$(VIEWS_BUILD)/sic_top.shift.sdc VIEW_MODE_SDC=$(SHIFT_SDC_FILE)))

# INTEGRATION CHECK
# The views are read as an integrator reads them: LEF and Liberty pins against each other, then a
# wrapper around the model timed at each corner against the block's own timing of a sample of ports.
VIEWS_ARC_BOUND_PS := 5
VIEWS_CHECK := $(VIEWS_BUILD)/check
export VIEWS_ARC_BOUND_PS

# views_check_run(corner, liberty, log)
views_check_run = VIEW_CORNER=$(1) VIEW_LEF=$(VIEW_LEF) VIEW_LIBERTY=$(2) VIEW_ARCS=$(VIEWS_CHECK)/block_$(1).arcs \
	VIEW_WRAPPER=$(VIEWS_CHECK)/wrapper_$(1).v $(VIEWS_OPENROAD) flow/views_check.tcl > $(3) 2>&1

$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_session,views_arcs_$(corner),$(VIEWS_CHECK)/block_$(corner).arcs,\
	$(VIEWS_BUILD)/sic_top.check.sdc,flow/views_block_arcs.tcl,\
	VIEW_CORNER=$(corner) VIEW_ARCS=$(VIEWS_CHECK)/block_$(corner).arcs VIEW_CHECK_SDC=$(VIEWS_BUILD)/sic_top.check.sdc)))

views-check: $(VIEW_LEF) $(VIEW_LIBERTIES) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/block_$(corner).arcs)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
		$(call views_check_run,$$corner,$(VIEWS_BUILD)/sic_top_$$corner.lib,$(VIEWS_CHECK)/check_$$corner.log) || status=1; \
		grep -E "^(FAIL|largest|  |views-check)" $(VIEWS_CHECK)/check_$$corner.log; \
	done; \
	exit $$status

# The check must fail on a Liberty whose tx_tvalid is an output, and on one whose rising clock to
# output of cancel_tdata[0] is 50 ps late. A crash does not count: each must reach its own verdict.
views-check-broken: $(VIEW_LEF) $(VIEWS_BUILD)/sic_top_SS.lib $(VIEWS_CHECK)/block_SS.arcs
	tclsh flow/views_break.tcl direction $(VIEWS_BUILD)/sic_top_SS.lib $(VIEWS_CHECK)/direction_SS.lib
	! $(call views_check_run,SS,$(VIEWS_CHECK)/direction_SS.lib,$(VIEWS_CHECK)/direction_SS.log)
	grep -E "^(FAIL|views-check)" $(VIEWS_CHECK)/direction_SS.log
	grep -q -F "FAIL  pin tx_tvalid: direction input in the LEF, output in the Liberty" $(VIEWS_CHECK)/direction_SS.log
	grep -q -E "^views-check SS: [0-9]+ failed" $(VIEWS_CHECK)/direction_SS.log
	tclsh flow/views_break.tcl shift $(VIEWS_BUILD)/sic_top_SS.lib $(VIEWS_CHECK)/shift_SS.lib
	! $(call views_check_run,SS,$(VIEWS_CHECK)/shift_SS.lib,$(VIEWS_CHECK)/shift_SS.log)
	grep -E "^(FAIL|largest|views-check)" $(VIEWS_CHECK)/shift_SS.log
	grep -q -F "FAIL  arc cancel_tdata[0] clock_to_output rise core_clk:" $(VIEWS_CHECK)/shift_SS.log
	grep -q -E "^views-check SS: [0-9]+ failed" $(VIEWS_CHECK)/shift_SS.log
	@echo "views-check-broken: both faults failed the check, as they must"
