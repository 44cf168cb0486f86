# Greisen-PNM block build

SHELL := /bin/bash
SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG = signoff/pnm.toml

.PHONY: all model cases lint bench mutants coverage early checks ci signoff record release final-checks \
  eco-final-checks random-start clean

all: bench place

include flow/flow.mk
include eco/eco.mk
include flow/reports.mk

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

# The project's own checks of each revision's final layout
# They read the built files and build nothing: a missing file fails them
# (checks/final_checks.sh).
final-checks:
	bash checks/final_checks.sh base

eco-final-checks:
	bash checks/final_checks.sh eco

# RTL runs of the bench from random starts, and the planted write-back fault
random-start:
	bash checks/random_start.sh
	bash checks/random_start.sh --fault

# Sign-off of both revisions, from a clean checkout
# The ECO revision is built from the base's routed database (eco/eco.mk).
# Each command's verdict is kept, so that the project's checks run after an
# open or failed sign-off too; any failure fails the target.
#   make signoff  judges both revisions; its record check compares the main
#                 figures with runs/signoff.csv
#   make record   the same, writing the run's figures to runs/signoff.csv in
#                 place of the record check: for a change that moves them
#   make release  the release bars (--release: nothing may be open), after
#                 the hand-off timing reports of both revisions
# $(1): the command's options
define judge
	status=0; \
	$(SIGNOFF) run signoff/pnm.toml $(1) --out build/signoff/pnm || status=1; \
	bash checks/final_checks.sh base || status=1; \
	$(SIGNOFF) run signoff/pnm_eco.toml $(1) --out build/signoff/pnm_eco || status=1; \
	bash checks/final_checks.sh eco || status=1; \
	exit $$status
endef

signoff: views eco-views
	$(call judge,)

record: views eco-views
	$(call judge,--record)

release: views eco-views timing-reports eco-timing-reports
	$(call judge,--release)

clean:
	rm -rf build/flow build/signoff build/views
