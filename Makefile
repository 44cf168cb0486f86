# Greisen-PNM block build

SHELL := /bin/bash
SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG = signoff/pnm.toml

.PHONY: all model cases lint bench mutants coverage early checks ci signoff record release final-checks \
  eco-final-checks round-final-checks eco-round-final-checks random-start round-bench round-mutants \
  round-coverage round-bench-frozen clean

all: bench place

include flow/flow.mk
include eco/eco.mk
include flow/reports.mk
include eco/round.mk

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

# Testbench, mutants and coverage on the patched copy of the rounded revisions
round-bench: round-src
	$(SIGNOFF) run signoff/pnm_round.toml --only lock,design,bench --out build/signoff/round-bench

round-mutants: round-src
	$(SIGNOFF) run signoff/pnm_round.toml --only mutants --out build/signoff/round-mutants

round-coverage: round-src
	$(SIGNOFF) run signoff/pnm_round.toml --only coverage --out build/signoff/round-coverage

# The patched bench on the frozen RTL, which must fail
# The design file of the patched copy is rewritten to read the frozen RTL,
# and the target passes only if the bench then fails.
round-bench-frozen: round-src
	sed 's|"build/round/src/rtl/|"rtl/|' eco/round_design.json > build/round/frozen_rtl_design.json
	if $(SIGNOFF) run signoff/pnm_round.toml -D design=build/round/frozen_rtl_design.json --only design,bench \
	  --out build/signoff/round-bench-frozen; then \
	  echo "the patched bench passed on the frozen RTL"; exit 1; \
	else \
	  echo "the patched bench failed on the frozen RTL, as it must"; \
	fi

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

round-final-checks:
	bash checks/final_checks.sh round

eco-round-final-checks:
	bash checks/final_checks.sh eco_round

# RTL runs of the bench from random starts, and the planted write-back fault
random-start:
	bash checks/random_start.sh
	bash checks/random_start.sh --fault

# Sign-off of every revision, from a clean checkout
# The ECO revision is built from the base's routed database (eco/eco.mk),
# and the rounded revisions from those of the base and the ECO revision
# (eco/round.mk).
# Each command's verdict is kept, so that the project's checks run after an
# open or failed sign-off too; any failure fails the target.
#   make signoff  judges every revision; its record check compares the main
#                 figures with runs/signoff.csv
#   make record   the same, writing the run's figures to runs/signoff.csv in
#                 place of the record check: for a change that moves them
#   make release  the release bars (--release: nothing may be open), after
#                 the hand-off timing reports of every revision
# $(1): the command's options
define judge
	status=0; \
	$(SIGNOFF) run signoff/pnm.toml $(1) --out build/signoff/pnm || status=1; \
	bash checks/final_checks.sh base || status=1; \
	$(SIGNOFF) run signoff/pnm_eco.toml $(1) --out build/signoff/pnm_eco || status=1; \
	bash checks/final_checks.sh eco || status=1; \
	$(SIGNOFF) run signoff/pnm_round.toml $(1) --out build/signoff/pnm_round || status=1; \
	bash checks/final_checks.sh round || status=1; \
	$(SIGNOFF) run signoff/pnm_eco_round.toml $(1) --out build/signoff/pnm_eco_round || status=1; \
	bash checks/final_checks.sh eco_round || status=1; \
	exit $$status
endef

signoff: views eco-views $(ROUND_LEVELS)
	$(call judge,)

record: views eco-views $(ROUND_LEVELS)
	$(call judge,--record)

release: views eco-views timing-reports eco-timing-reports $(ROUND_LEVELS) \
  $(addsuffix -timing-reports,$(ROUND_LEVELS))
	$(call judge,--release)

clean:
	rm -rf build/flow build/signoff build/views
