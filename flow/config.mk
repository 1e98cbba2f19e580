export DESIGN_NAME = sic_top
export DESIGN_NICKNAME = sic_top
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
RTL_DIR := $(PROJECT_DIR)/rtl

# DESIGN
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/sic_top.func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/sic_top.shift.sdc
export MACRO_NAMES = fakeram7_256x32 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
# Synthesis maps to LVT and RVT only. SLVT enters by timing repair alone, on the paths that need
# it, which keeps its share under 25% of the cells.
export SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

# FLOORPLAN
# The rule's utilization counts taps and spare cells, so that the routed layout lands on the 52%
# budget. Growth and tap share are run 13's, from synthesis to the final database, and the spare
# area is that of the 108 groups placed on run 13's outline.
export CORE_UTILIZATION = 52
export CELL_GROWTH = 10.6
export TAP_SHARE = 0.33
export SPARE_AREA = 195
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 1.08
export MACRO_HALO = 2.16
export MACRO_CHANNEL = 12.0
export BUS_BAND_BOTTOM = 22.0
export BUS_COLUMN_WIDTH = 8.64

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export SUPPLY_LAYERS = M8 M9

# SCAN
export SCAN_CHAINS = 16
export CORE_CHAINS = 15

# PLACEMENT
export PLACE_DENSITY = 0.62
export NUM_CORES ?= 8
# Spare cells for metal-only changes, by function, master and count in each group. The mix shares
# 14 cells by the functions of run 13's final netlist, and adds an inverter for each flop, which
# keeps a chain's polarity when the flop joins it.
export SPARE_MIX = flop SDFHx1_ASAP7_75t_L 1 inv INVx1_ASAP7_75t_R 3 buf BUFx2_ASAP7_75t_R 2 \
	nand2 NAND2x1_ASAP7_75t_R 2 nor2 NOR2x1_ASAP7_75t_R 1 aoi21 AOI21x1_ASAP7_75t_R 2 aoi22 AOI22x1_ASAP7_75t_R 1 \
	oai21 OAI21x1_ASAP7_75t_R 1 oai22 OAI22x1_ASAP7_75t_R 1 xnor2 XNOR2x1_ASAP7_75t_R 1
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_TIE_FANOUT = 18
export SPARE_FLOP_DISTANCE = 15
# A cell's centre lies within 0.52 um of a row sample of the coverage pass, which leaves 1.48 um
# of the margin for legalizing. The spare insertion run moved a flop 1.16 um at most.
export SPARE_PLACEMENT_MARGIN = 2
export SPARE_SAMPLE_STEP = 0.5

# CLOCK TREE AND ROUTING
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_BRANCH_TOLERANCE = 12
export CLOCK_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
# Worst ratio of extracted to estimated slew on a clock net's worst pin, from 40 ps up (run 11)
export CLOCK_SLEW_ESTIMATE_ERROR = 0.16
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
export ECO_HOLD_MARGIN = 5
export ECO_NEIGHBOUR_DISTANCE = 1.0
export ECO_ACCESS_DISTANCE = 3.0
export ECO_ROUTE_ATTEMPTS = 5
# M2 carries the cells' pin access, so the global router leaves more of it free.
export ROUTING_LAYER_ADJUSTMENTS = M2 0.55 M3 0.4 M4 0.25 M5 0.15 M6 0.15 M7 0.15
export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
# The platform ships no layout for the SRAM macros, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*
