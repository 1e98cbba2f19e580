ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/registers
KIT   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

RTL := $(addprefix $(ROOT)/rtl/,sic_register_port.v sic_ahb_slave.v sic_bridge_fabric.v \
       sic_bridge_core.v sic_register_file.v sic_sync.v sic_reset_sync.v sic_clock_gate.v)
SIM := $(ROOT)/sim/ICGx1_ASAP7_75t_R.v

# Runs are TERMS_SEED_START, where START r fills every flop with random
# values before the first reset and x leaves them unknown.
RUNS := 16_1_x 16_2_x 16_3_r 16_4_r 12_5_x 12_6_r 20_7_x 20_8_r
LOGS := $(foreach run,$(RUNS),$(BUILD)/run_$(run).log)

.PHONY: all lint synth sim clean
all: lint synth sim

# LINT
lint: | $(BUILD)
	for terms in 12 16 20; do \
	    verilator --lint-only -Wall -GTERMS=$$terms --top-module sic_register_port \
	        lint.vlt $(filter-out %sic_reset_sync.v,$(RTL)) $(SIM) || exit 1; \
	done

# SYNTHESIS
$(BUILD)/lib/SEQ.lib: | $(BUILD)
	mkdir -p $(BUILD)/lib
	for group in SIMPLE INVBUF AO OA; do \
	    zcat $(KIT)/asap7sc7p5t_$${group}_RVT_SS_nldm_*.lib.gz > $(BUILD)/lib/$$group.lib || exit 1; \
	done
	cp $(KIT)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib $@

synth: $(BUILD)/lib/SEQ.lib
	for terms in 12 16 20; do \
	    (cd $(ROOT) && TERMS=$$terms yosys -q -l build/registers/synth_$$terms.log -c tests/unit/registers/synth.tcl) || exit 1; \
	done
	grep -H "cells$$\|Chip area" $(BUILD)/cells_*.txt

# SIMULATION
$(BUILD)/bench_%.vvp: sic_register_port_tb.v $(RTL) $(SIM) | $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -P sic_register_port_tb.TERMS=$* -o $@ sic_register_port_tb.v $(RTL) $(SIM)

.SECONDEXPANSION:
$(BUILD)/run_%.log: $(BUILD)/bench_$$(word 1,$$(subst _, ,$$*)).vvp
	vvp -n $< +seed=$(word 2,$(subst _, ,$*)) +random_start=$(if $(filter r,$(word 3,$(subst _, ,$*))),1,0) > $@.tmp
	grep -q "^BENCH PASS" $@.tmp && ! grep -q "BENCH FAIL" $@.tmp || (grep "BENCH FAIL" $@.tmp | head -20; exit 1)
	mv $@.tmp $@

sim: $(LOGS)
	grep -h "^FIGURE" $(LOGS) | sort | awk '{ if (!($$2 in low) || $$3 < low[$$2]) low[$$2] = $$3; \
	    if ($$3 > high[$$2]) high[$$2] = $$3 } END { for (f in low) print f, low[f], high[f] }' | sort
	@echo "$(words $(LOGS)) bench runs passed"

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
