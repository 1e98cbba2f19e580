export TMPDIR ?= /tmp
PYTHON ?= python3
TERMS ?= 16
SIGNOFF_CONFIG := signoff/sic_top.toml

.DEFAULT_GOAL := all
.PHONY: all test model cases check-cases unit-tests signoff-function signoff-early signoff-full ci-flow

include flow/flow.mk
include tb/runs.mk
-include scripts/scripts.mk

all: model check-cases bench detail_place

# MODEL AND VECTORS
model:
	$(PYTHON) model/sic_model.py --self-test
	$(PYTHON) model/cycle_model.py

cases:
	$(PYTHON) model/gen_cases.py --terms $(TERMS)

# The committed vectors must equal what the generator writes now.
check-cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --terms $(TERMS) --out build/cases
	diff -r -x README.rst build/cases tests/cases

# UNIT BENCHES
unit-tests:
	$(PYTHON) tests/unit/cancel/bench.py
	$(PYTHON) tests/unit/refit/run.py
	$(PYTHON) tests/unit/solver/run_solver_bench.py
	$(MAKE) -C tests/unit/registers

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

signoff-early: $(RESULTS_DIR)/3_3_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

signoff-full:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full

# CONTINUOUS INTEGRATION
ci-flow: detail_place check_floorplan check_floorplan_broken signoff-early

test: model check-cases macro-tests signoff-function ci-flow
