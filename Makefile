# Greisen-PNM block build

SHELL := /bin/bash
SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG = signoff/pnm.toml

.PHONY: all model cases lint bench mutants coverage early checks ci signoff clean

all: bench place

include flow/flow.mk

# Reference model and generated cases
model:
	$(PYTHON) model/pnm_model.py --self-test

cases:
	$(PYTHON) model/gen_cases.py

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module pnm $(shell $(PYTHON) -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))') tb/macros/*.v

# Testbench on the RTL, then mutants and coverage
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

# Constraints and taps on the placed database
early: $(FLOW_BUILD_DIR)/4_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD_DIR)/4_place.odb --out build/signoff/early

# The project's own checks
checks:
	bash checks/xprop.sh

# Continuous integration
ci:
	bash .ci/steps.sh

# Full sign-off from a clean checkout
signoff: final views
	$(SIGNOFF) run $(CONFIG) --out build/signoff/pnm
	bash checks/xprop.sh
	bash checks/scan_shift.sh $(FLOW_BUILD_DIR)/8_final.odb
	openroad -exit -no_init -db $(FLOW_BUILD_DIR)/8_final.odb checks/vt_share.tcl

clean:
	rm -rf build/flow build/signoff build/views
