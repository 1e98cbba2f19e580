ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/multiplier

.PHONY: all sim broken

all: sim broken

# SIMULATION
sim:
	@mkdir -p $(BUILD)
	iverilog -g2005 -Wall -o $(BUILD)/multiplier.vvp multiplier_tb.v $(ROOT)/rtl/sic_multiplier.v
	vvp -n $(BUILD)/multiplier.vvp > $(BUILD)/multiplier.log
	@cat $(BUILD)/multiplier.log
	@grep -qx "MULTIPLIER PASS" $(BUILD)/multiplier.log

# BROKEN COPY
# The last row's +1 left out of the constant word. The bench must report misses.
broken:
	@mkdir -p $(BUILD)
	sed 's/SIGN_CONSTANT + LAST_MINUS : SIGN_CONSTANT/SIGN_CONSTANT : SIGN_CONSTANT/' \
		$(ROOT)/rtl/sic_multiplier.v > $(BUILD)/broken_multiplier.v
	! cmp -s $(ROOT)/rtl/sic_multiplier.v $(BUILD)/broken_multiplier.v
	iverilog -g2005 -o $(BUILD)/broken.vvp multiplier_tb.v $(BUILD)/broken_multiplier.v
	vvp -n $(BUILD)/broken.vvp > $(BUILD)/broken.log
	@grep -q "^MULTIPLIER FAIL" $(BUILD)/broken.log && echo "multiplier broken: the bench reported misses, as it must"
