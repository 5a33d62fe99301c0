# balabac-dsmac build entry points
SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
export TMPDIR ?= /tmp

.PHONY: all ci bench bench-group bench-top coverage coverage-group coverage-top mutants mutants-group mutants-top \
  early early-group early-top model model-test cases signoff signoff-group signoff-top \
  unit unit-reseq unit-group unit-bpi-decrypt unit-top

all: ci

# Unit testbenches
# Each bench prints its own verdict and exits non-zero on a failure or a build error.
UNIT_DIR = $(CURDIR)/build/unit
unit: unit-reseq unit-group unit-bpi-decrypt unit-top

unit-reseq:
	bash tests/unit/reseq/run.sh $(UNIT_DIR)/reseq

unit-group:
	$(PYTHON) tests/unit/group/run.py --build $(UNIT_DIR)/group --jobs $(JOBS)

unit-bpi-decrypt:
	$(PYTHON) tests/unit/bpi_decrypt/run.py --build $(UNIT_DIR)/bpi_decrypt --jobs $(JOBS)

unit-top:
	$(MAKE) --no-print-directory -C tests/unit/top BUILD_DIR=$(UNIT_DIR)/top all

# Reference model self-test and case files
model-test:
	$(PYTHON) -m model.selftest

cases:
	$(PYTHON) -m model.cases

# Murphi models of the resequencer (outside CI)
model:
	$(MAKE) -C model/murphi

# Function checks at both levels
bench: bench-group bench-top

bench-group:
	signoff run signoff/dsmac_group.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci_group_bench

bench-top:
	signoff run signoff/dsmac.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci_top_bench

coverage: coverage-group coverage-top

coverage-group:
	signoff run signoff/dsmac_group.toml --only coverage -j $(JOBS) --out build/signoff/ci_group_coverage

coverage-top:
	signoff run signoff/dsmac.toml --only coverage -j $(JOBS) --out build/signoff/ci_top_coverage

mutants: mutants-group mutants-top

mutants-group:
	signoff run signoff/dsmac_group.toml --only mutants -j $(JOBS) --out build/signoff/ci_group_mutants

mutants-top:
	signoff run signoff/dsmac.toml --only mutants -j $(JOBS) --out build/signoff/ci_top_mutants

# The partition is judged on its globally placed database, the top on its synthesized netlist.
early: early-group early-top

early-group: group-gpl
	signoff run signoff/dsmac_group.toml --early build/dsmac_group/orfs/results/ihp-sg13g2/dsmac_group/base/3_3_place_gp.odb \
	  -j $(JOBS) --out build/signoff/ci_group_early

early-top: top-synth
	signoff run signoff/dsmac.toml --early build/dsmac/synth.v -j $(JOBS) --out build/signoff/ci_top_early

# CI
# What CI runs on every landing: the model self-test, bench, coverage and mutants at
# both levels, the unit benches, the four-state reset simulation, the partition's flow through global
# placement with its stop checks and its floorplan and scan check, and the early
# constraint checks of both levels. The parts run side by side, each from a make of
# its own into build/ci/PART.log, and ci fails when any part fails.
# The top's mutants are the longest part (two single-threaded Yosys passes, then
# the bench runs), so they take the largest share of the CI machine's 15 cores.
CI_LOGS = build/ci
CI_PARTS = ci-top-mutants ci-group-mutants ci-group-synth ci-flow ci-top-synth ci-early-group ci-early-top \
  ci-model-test ci-bench-group ci-bench-top ci-coverage-group ci-coverage-top ci-xprop ci-unit
.PHONY: $(CI_PARTS)

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) --output-sync=target $(CI_PARTS); \
	status=$$?; \
	passed=$$(ls $(CI_LOGS) | grep -c '\.passed$$'); \
	echo "ci: $$passed passed, $$(( $(words $(CI_PARTS)) - passed )) failed"; \
	exit $$status

# A part that did not run counts as failed. A failing part prints the end of its log.
# The make inside a part runs with -j 1 and -S. The flow hands ORFS its stages as a
# list of goals, which a parallel make, or the -k of ci, would run out of order or
# past a failed stage.
ci_run = @mkdir -p $(CI_LOGS); \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory -j 1 -S $(1) > $(CI_LOGS)/$@.log 2>&1; then \
    touch $(CI_LOGS)/$@.passed; \
    echo "PASS $@ in $$(( $$(date +%s) - start )) s"; \
  else \
    status=$$?; \
    echo "FAIL $@ in $$(( $$(date +%s) - start )) s, last lines of $(CI_LOGS)/$@.log:"; \
    tail -n 60 $(CI_LOGS)/$@.log; \
    exit $$status; \
  fi

# Cores of each part
# The shares add up to more than 15 because the two mutant parts are busy at
# different times. The top's spend their first nine minutes in two
# single-threaded Yosys passes, while the partition's run their benches on 8
# cores, and use their own 12 only after that. The flow gains nothing beyond two
# threads.
ci-top-mutants:
	$(call ci_run,mutants-top JOBS=12)

ci-group-mutants:
	$(call ci_run,mutants-group JOBS=8)

# The partition's synthesis is built once, ahead of its flow and of the top's synthesis.
ci-group-synth:
	$(call ci_run,group-synth FLOW_THREADS=2)

ci-flow: ci-group-synth
	$(call ci_run,flow-ci FLOW_THREADS=2)

ci-top-synth: ci-group-synth
	$(call ci_run,top-synth FLOW_THREADS=1)

ci-early-group: ci-flow
	$(call ci_run,early-group JOBS=2)

ci-early-top: ci-top-synth
	$(call ci_run,early-top JOBS=1)

ci-model-test:
	$(call ci_run,model-test)

ci-bench-group:
	$(call ci_run,bench-group JOBS=2)

ci-bench-top:
	$(call ci_run,bench-top JOBS=2)

ci-coverage-group:
	$(call ci_run,coverage-group JOBS=2)

ci-coverage-top:
	$(call ci_run,coverage-top JOBS=2)

ci-xprop:
	$(call ci_run,xprop)

ci-unit:
	$(call ci_run,unit JOBS=2)

# Full sign-off of both levels from a clean checkout: each level through GDS,
# the sign-off command in both modes, and the project's own reports. The IR
# split reads the activity that the sign-off runs write, so the reports follow
# them.
signoff: signoff-group signoff-top
	$(MAKE) project-reports
	$(MAKE) handoff

# The project's own checks of the finished levels
.PHONY: project-reports
project-reports: xprop scan-shift flat-timing gray-report clock-report ir-split ir-split-shift check-floorplan \
  scan-func-proof power-classes current-density tree-report

# Size and timing of reseq alone for each number of DSID contexts, before placement
RESEQ_CONTEXTS ?= 8 16 24
.PHONY: reseq-synth
reseq-synth:
	bash scripts/reseq_synth.sh $(CURDIR)/build/reseq_synth $(RESEQ_CONTEXTS)

-include flow/flow.mk
-include flow/handoff.mk
-include flow/signoff.mk
-include flow/trees.mk
-include flow/current.mk
