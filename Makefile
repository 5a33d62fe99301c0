# balabac-dsmac build entry points
SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
export TMPDIR ?= /tmp

.PHONY: all ci bench mutants early model model-test cases signoff clean

all: ci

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
	signoff run signoff/dsmac.toml --only mutants -j $(JOBS) --out build/signoff/ci_top_mutants

early:
	signoff run signoff/dsmac_group.toml --early build/dsmac_group/placed.odb -j $(JOBS) --out build/signoff/ci_group_early
	signoff run signoff/dsmac.toml --early build/dsmac/synth.v -j $(JOBS) --out build/signoff/ci_top_early

-include flow/flow.mk
