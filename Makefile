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
-include mk/gatesim.mk
-include mk/fourstate.mk
-include mk/reports.mk
-include mk/handoff.mk
-include mk/tests.mk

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

# Every level to GDS, the sign-off command at each, then the project's own checks. Each step runs even when
# an earlier check fails, and the last line counts the failures.
SIGNOFF_SCRIPTS := scan-sim rate-switch-sim four-state flat-timing clock-table gray-spread block-stats

signoff: route-pipe route-top
	failed=0; \
	signoff run signoff/mmf_pipe.toml || failed=$$((failed + 1)); \
	signoff run signoff/mmf_top.toml || failed=$$((failed + 1)); \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) $$script || { echo "signoff: $$script FAILED"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0

# everything that CI runs, with a closing count
test:
	$(PYTHON) scripts/ci_checks.py

help:
	@echo "make test        the CI checks (unit, model, signoff function, flow to placement, early, floorplan)"
	@echo "make flow-pipe   partition from synthesis to placement and its early views"
	@echo "make flow-top    top from synthesis to placement"
	@echo "make route-pipe  partition through clock tree, route, GDS and hand-off views"
	@echo "make route-top   top through clock tree, route and GDS, on the routed partition's views"
	@echo "make signoff     both levels from a clean checkout to GDS, signoff at each, and the own checks"
	@echo "make model       the Murphi models (outside CI)"
	@echo "make handoff     hand-off views of both levels into build/handoff"
