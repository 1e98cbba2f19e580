ifndef stage_rule
include flow/flow.mk
endif

.PHONY: cts global_route detail_route eco final gds

# CLOCK TREE AND ROUTING STAGES
# The tree and global route repair hold in shift as well as in func, so they read both SDCs.
# A copied placement restarts here without its predecessors when make is given -o for its
# 1_synth.v and 3_3_detail_place.odb.
$(eval $(call stage_rule,cts,4_1_cts.odb,$(RESULTS_DIR)/3_3_detail_place.odb $(SHIFT_SDC_FILE) flow/clock_balance.tcl flow/scan_units.tcl flow/scan_order.tcl flow/mirroring.tcl flow/mirror.tcl))
$(eval $(call stage_rule,global_route,5_1_global_route.odb,$(RESULTS_DIR)/4_1_cts.odb $(SHIFT_SDC_FILE)))
$(eval $(call stage_rule,detail_route,5_2_detail_route.odb,$(RESULTS_DIR)/5_1_global_route.odb))
# The ECO stage restarts from the routed database and its extracted parasitics, and reroutes
# the nets that it touches and those of the cells beside them. The final stage reads its result.
$(eval $(call input_stamp,routed_spef,$(RESULTS_DIR)/5_2_detail_route.odb scripts/extract_spef.tcl))

$(RESULTS_DIR)/5_2_detail_route.spef: $(STAMP_DIR)/routed_spef.inputs
	SPEF_DB=$(RESULTS_DIR)/5_2_detail_route.odb SPEF_FILE=$@ $(OPENROAD_RUN) scripts/extract_spef.tcl \
		> $(LOG_DIR)/5_2_detail_route.spef.log 2>&1 || { tail -30 $(LOG_DIR)/5_2_detail_route.spef.log; exit 1; }

$(eval $(call stage_rule,eco,5_3_eco.odb,$(RESULTS_DIR)/5_2_detail_route.odb $(RESULTS_DIR)/5_2_detail_route.spef $(SHIFT_SDC_FILE) flow/eco_route.tcl))
$(eval $(call stage_rule,final,6_final.odb,$(RESULTS_DIR)/5_3_eco.odb))

# Detailed routing runs at a thread count of its own, since its result depends on the count.
# One route at a time fits the memory at 12 threads.
ROUTE_CORES ?= 12
$(RESULTS_DIR)/5_2_detail_route.odb $(RESULTS_DIR)/5_3_eco.odb: private NUM_CORES = $(ROUTE_CORES)

$(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v: $(RESULTS_DIR)/6_final.odb

# GDS
# KLayout finds the LEFs named in its technology file relative to the DEF, so the paths are
# written relative to the results folder.
# def2stream.py stamps the library and every cell with the time of writing. The merged layout is
# written again without those dates, so that one DEF always gives the same GDS bytes.
KLAYOUT_TECH := $(FLOW_BUILD)/objects/klayout.lyt
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_INPUTS := $(RESULTS_DIR)/6_final.def $(PLATFORM_DIR)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py \
	flow/gds_clear_dates.py
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)
$(eval $(call input_stamp,gds,$(GDS_INPUTS),GDS_ALLOW_EMPTY ADDITIONAL_LEFS KLAYOUT_VERSION))

$(RESULTS_DIR)/6_final.gds: $(STAMP_DIR)/gds.inputs
	@mkdir -p $(dir $(KLAYOUT_TECH)) $(LOG_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(KLAYOUT_TECH) --reference-dir $(RESULTS_DIR) \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(ADDITIONAL_LEFS)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(RESULTS_DIR)/6_final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(RESULTS_DIR)/6_final.merged.gds \
		-rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
		> $(LOG_DIR)/6_final.gds.log 2>&1 || { tail -30 $(LOG_DIR)/6_final.gds.log; exit 1; }
	klayout -b -rd source=$(RESULTS_DIR)/6_final.merged.gds -rd target=$(RESULTS_DIR)/6_final.tmp.gds \
		-r flow/gds_clear_dates.py >> $(LOG_DIR)/6_final.gds.log 2>&1 || { tail -30 $(LOG_DIR)/6_final.gds.log; exit 1; }
	rm $(RESULTS_DIR)/6_final.merged.gds
	mv $(RESULTS_DIR)/6_final.tmp.gds $@

gds: $(RESULTS_DIR)/6_final.gds
final: $(RESULTS_DIR)/6_final.gds
