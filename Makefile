# balabac-dsmac build entry points
SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
export TMPDIR ?= /tmp

.PHONY: all ci bench mutants early model model-test cases signoff signoff-group signoff-top

all: ci

# What CI runs on every landing: the function checks, mutants, the partition's flow through
# global placement with its stop checks and the floorplan and scan check on that database,
# and the early constraint checks of both levels.
ci: model-test bench xprop mutants flow-ci early

# Reference model self-test and case files
model-test:
	$(PYTHON) -m model.selftest

cases:
	$(PYTHON) -m model.cases

# Murphi models of the resequencer (outside CI)
model:
	$(MAKE) -C model/murphi

# Function checks at both levels
bench:
	signoff run signoff/dsmac_group.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci_group_bench
	signoff run signoff/dsmac.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci_top_bench

mutants:
	signoff run signoff/dsmac_group.toml --only mutants -j $(JOBS) --out build/signoff/ci_group_mutants
	signoff run signoff/dsmac.toml --only mutants -j $(JOBS) --out build/signoff/ci_top_mutants

# The partition is judged on its globally placed database, the top on its synthesized netlist.
early: flow-ci top-synth
	signoff run signoff/dsmac_group.toml --early build/dsmac_group/orfs/results/ihp-sg13g2/dsmac_group/base/3_3_place_gp.odb \
	  -j $(JOBS) --out build/signoff/ci_group_early
	signoff run signoff/dsmac.toml --early build/dsmac/synth.v -j $(JOBS) --out build/signoff/ci_top_early

# Full sign-off of both levels from a clean checkout: each level through GDS,
# the sign-off command in both modes, and the project's own reports.
signoff: signoff-group signoff-top project-reports handoff

signoff-group: group-final group-views
	signoff run signoff/dsmac_group.toml -j $(JOBS) --out build/signoff/dsmac_group

signoff-top: signoff-group top-final
	signoff run signoff/dsmac.toml -j $(JOBS) --out build/signoff/dsmac

# The project's own checks of the finished levels
.PHONY: project-reports
project-reports: xprop scan-shift flat-timing gray-report clock-report ir-split check-floorplan

-include flow/flow.mk
