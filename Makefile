# Norrislake-MMF build

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all test unit pytest bench bench-top bench-pipe early signoff help

all: flow-pipe flow-top

# stage rules
include mk/flow.mk
-include mk/model.mk
-include mk/checks.mk
-include mk/route.mk

# unit benches of the RTL areas
unit:
	bash tests/unit/pipe/run.sh
	bash tests/unit/ctrl/run.sh
	bash tests/unit/top/run.sh

# reference model tests
pytest:
	$(PYTHON) -m pytest -q tests

# function checks of signoff at both levels
bench: bench-pipe bench-top

bench-top:
	signoff run signoff/mmf_top.toml --only lock,design,bench --out build/signoff_runs/bench_top

bench-pipe:
	signoff run signoff/mmf_pipe.toml --only lock,design,bench --out build/signoff_runs/bench_pipe

# everything that CI runs, with a closing count
test:
	$(PYTHON) scripts/ci_checks.py

help:
	@echo "make test        the CI checks (unit, model, signoff function, flow to placement, early, floorplan)"
	@echo "make flow-pipe   partition from synthesis to placement and its early views"
	@echo "make flow-top    top from synthesis to placement"
	@echo "make model       the Murphi models (outside CI)"
