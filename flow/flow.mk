include flow/config.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
FLOW_BUILD ?= $(abspath build/flow)
export RESULTS_DIR = $(FLOW_BUILD)/results
export REPORTS_DIR = $(FLOW_BUILD)/reports
export LOG_DIR = $(FLOW_BUILD)/logs
STAMP_DIR := $(FLOW_BUILD)/stamps
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
OPENROAD_RUN = openroad -exit -no_init -no_splash -threads $(NUM_CORES)

.PHONY: FORCE synth floorplan place_macros place_pins pdn scan_swap global_place scan_stitch detail_place \
	count_cells placed_timing check_floorplan check_floorplan_broken

# A stage reruns when the content of its inputs changes. Each stamp holds a hash of the input
# files and of the settings that the stage reads, and is rewritten only when that hash differs,
# so fresh checkouts keep their results and a routing setting leaves synthesis alone.
# input_stamp(name, files, variables)
define input_stamp
$(STAMP_DIR)/$(1).inputs: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -d' ' -f1; printf '%s\n' $(foreach name,$(3),'$(name)=$$($(name))'); \
		openroad -version; yosys -V; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The settings that a stage script and the shared procedures read from the environment. Folders
# and SDC paths are left out: they name the checkout, and the SDCs' content is hashed as a file.
PATH_VARIABLES := RESULTS_DIR REPORTS_DIR LOG_DIR SDC_FILE SHIFT_SDC_FILE
script_variables = $(filter-out $(PATH_VARIABLES),$(sort $(patsubst env(%),%,$(shell grep -ohE 'env\([A-Z_]+\)' $(1) flow/common.tcl))))

# SYNTHESIS
SYNTH_INPUTS := $(VERILOG_FILES) $(SDC_FILE)
SYNTH_VARIABLES := DESIGN_NAME PLATFORM CORNER ASAP7_USE_VT ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE SYNTH_ARGS \
	SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_REPEATABLE_BUILD SYNTH_DONT_USE ADDITIONAL_LIBS ADDITIONAL_LEFS
$(eval $(call input_stamp,synth,$(SYNTH_INPUTS),$(SYNTH_VARIABLES)))

# OpenSTA's Verilog reader rejects signed port and wire declarations, which carry no meaning
# in a mapped netlist, so they are dropped from the netlist that the later stages read.
# Yosys names some nets after their source line with its full path. The checkout's path is cut
# from those names, so that every checkout writes the same netlist text.
$(RESULTS_DIR)/1_synth.v: $(STAMP_DIR)/synth.inputs
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	rm -rf $(ORFS_WORK)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
		DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys
	sed -E -e 's/^( +(input|output|inout|wire)) signed /\1 /' -e 's|$(PROJECT_DIR)/||g' \
		$(ORFS_RESULTS)/1_2_yosys.v > $@.tmp
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(REPORTS_DIR)/1_synth_stat.txt
	cp $(ORFS_WORK)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.log $(LOG_DIR)/1_synth.log
	$(PYTHON_EXE) flow/hierarchy.py $@.tmp $(DESIGN_NAME) > $(RESULTS_DIR)/1_synth.modules
	mv $@.tmp $@

$(RESULTS_DIR)/1_synth.modules: $(RESULTS_DIR)/1_synth.v

synth: $(RESULTS_DIR)/1_synth.v

count_cells: $(RESULTS_DIR)/1_synth.v
	$(PYTHON_EXE) flow/count_cells $<

# PLACE AND ROUTE STAGES
# stage_rule(stage, database, inputs): the inputs are the predecessor's database and any further
# file that the stage reads, such as a second SDC or a script that it sources.
define stage_rule
$(eval $(call input_stamp,$(1),$(3) flow/$(1).tcl flow/common.tcl $(SDC_FILE) $(RESULTS_DIR)/1_synth.modules,$(call script_variables,flow/$(1).tcl $(filter %.tcl,$(3)))))
$(RESULTS_DIR)/$(2): $(STAMP_DIR)/$(1).inputs
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$$(OPENROAD_RUN) flow/$(1).tcl > $(LOG_DIR)/$(basename $(2)).log 2>&1 || { tail -30 $(LOG_DIR)/$(basename $(2)).log; exit 1; }
	@grep -E "^(worst|tns|Design area|\[ERROR)" $(LOG_DIR)/$(basename $(2)).log || true
$(1): $(RESULTS_DIR)/$(2)
endef

$(eval $(call stage_rule,floorplan,2_1_floorplan.odb,$(RESULTS_DIR)/1_synth.v))
$(eval $(call stage_rule,place_macros,2_2_place_macros.odb,$(RESULTS_DIR)/2_1_floorplan.odb))
$(eval $(call stage_rule,place_pins,2_3_place_pins.odb,$(RESULTS_DIR)/2_2_place_macros.odb))
$(eval $(call stage_rule,pdn,2_4_pdn.odb,$(RESULTS_DIR)/2_3_place_pins.odb))
$(eval $(call stage_rule,scan_swap,2_5_scan_swap.odb,$(RESULTS_DIR)/2_4_pdn.odb))
$(eval $(call stage_rule,global_place,3_1_global_place.odb,$(RESULTS_DIR)/2_5_scan_swap.odb))
$(eval $(call stage_rule,scan_stitch,3_2_scan_stitch.odb,$(RESULTS_DIR)/3_1_global_place.odb flow/scan_units.tcl))
$(eval $(call stage_rule,detail_place,3_3_detail_place.odb,$(RESULTS_DIR)/3_2_scan_stitch.odb flow/spare_cells.tcl flow/mirroring.tcl flow/mirror.tcl))

# TIMING REPORTS
TIMING_INPUTS := $(RESULTS_DIR)/3_3_detail_place.odb flow/report_timing.tcl flow/common.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
$(eval $(call input_stamp,placed_timing,$(TIMING_INPUTS),$(call script_variables,flow/report_timing.tcl)))

$(REPORTS_DIR)/3_3_detail_place.%.timing.txt: $(STAMP_DIR)/placed_timing.inputs
	MODE=$* STAGE=3_3_detail_place $(OPENROAD_RUN) flow/report_timing.tcl > $(LOG_DIR)/3_3_detail_place.$*.timing.log 2>&1 \
		|| { tail -30 $(LOG_DIR)/3_3_detail_place.$*.timing.log; exit 1; }

placed_timing: $(REPORTS_DIR)/3_3_detail_place.func.timing.txt $(REPORTS_DIR)/3_3_detail_place.shift.timing.txt
	cat $^

# FLOORPLAN AND SCAN CHECK
CHECK_ENV = FLOORPLAN_REPORT=$(REPORTS_DIR)/2_1_floorplan.txt MODULE_MAP=$(RESULTS_DIR)/1_synth.modules

check_floorplan: $(RESULTS_DIR)/3_3_detail_place.odb
	$(CHECK_ENV) CHECK_DB=$< openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# The check must fail on a copy whose Gram SRAM is turned and whose chain 3 is cut at its input.
# A crash does not count: the check must run to its own verdict of failure.
check_floorplan_broken: $(RESULTS_DIR)/3_3_detail_place.odb
	rm -f $(FLOW_BUILD)/broken.odb $(FLOW_BUILD)/broken.log
	CHECK_DB=$< BROKEN_DB=$(FLOW_BUILD)/broken.odb openroad -exit -no_init -no_splash scripts/break_floorplan.tcl
	! $(CHECK_ENV) CHECK_DB=$(FLOW_BUILD)/broken.odb openroad -exit -no_init -no_splash \
		scripts/check_floorplan.tcl > $(FLOW_BUILD)/broken.log 2>&1
	grep FAIL $(FLOW_BUILD)/broken.log
	grep -E "^check_floorplan: [0-9]+ failed" $(FLOW_BUILD)/broken.log
