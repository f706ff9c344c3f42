# ---------------------------------------------------------------------------
# Makefile
# Build, test and sign-off entry points
# ---------------------------------------------------------------------------
SHELL := /bin/bash
export TMPDIR := /tmp

LEVELS := imc_lane imc_top

.PHONY: all ci test model golden deskew bench early signoff views clean

all: ci

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------
ci:
	bash tests/run_ci.sh

test: ci

model:
	python3 -m pytest -q tests/test_model.py

golden:
	python3 model/gen_golden.py --out tests/cases/fir_golden

deskew:
	bash tests/run_deskew.sh

bench:
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff_bench_$$level || exit 1; \
	done

early:
	bash tests/run_early.sh

# ---------------------------------------------------------------------------
# Implementation
# ---------------------------------------------------------------------------
-include flow/flow.mk

# ---------------------------------------------------------------------------
# Hand-off views of both levels in build/handoff
# ---------------------------------------------------------------------------
# The stand-alone SDC files are read back against each level's sign-off
# report, so make signoff comes first. The top is handed off from its eco
# variant and the partition from its base database. The manifest marks
# each file changed or unchanged against release 1.1's hand-off.
views: imc_lane-abstract imc_top-abstract
	bash flow/common/views.sh

# The read-back check on the partition's hand-off files, with a clock and
# a budget taken out; needs make views
.PHONY: test-views
test-views:
	python3 -m pytest -q tests/test_handoff_sdc_build.py

# Layout pictures of both routed levels, written into runs/ (RUNS_DIR), the
# top from its eco variant
PYTHON_EXE ?= python3
RUNS_DIR   ?= runs

.PHONY: pictures
pictures: imc_lane-final imc_top-eco
	mkdir -p $(RUNS_DIR)
	$(PYTHON_EXE) flow/common/picture.py imc_top $(RUNS_DIR)/imc_top_layout.png --variant eco
	$(PYTHON_EXE) flow/common/picture.py imc_lane $(RUNS_DIR)/imc_lane_layout.png --width 1100

# ---------------------------------------------------------------------------
# The project's own checks of a routed level
# ---------------------------------------------------------------------------
.PHONY: checks checks-imc_lane checks-imc_top

checks-imc_lane: imc_lane-final
	bash checks/run_all.sh imc_lane

checks-imc_top: imc_top-eco
	bash checks/run_all.sh imc_top

checks: checks-imc_lane checks-imc_top

# ---------------------------------------------------------------------------
# Sign-off of both levels, then the own checks
# ---------------------------------------------------------------------------
# Each level is signed off and checked as soon as its views are built, so
# that the partition's sign-off runs while the top is still in layout. A
# failing level does not stop the others (-k), and the target fails if any
# did.
.PHONY: signoff-all signoff-imc_lane signoff-imc_top
.PHONY: run-checks-imc_lane run-checks-imc_top

signoff:
	$(MAKE) -k -j4 signoff-all

signoff-all: signoff-imc_lane signoff-imc_top run-checks-imc_lane run-checks-imc_top imc_top-abstract

signoff-imc_lane: imc_lane-abstract
	signoff run signoff/imc_lane.toml --out build/signoff/imc_lane

# The top reads the partition's views and its own eco database, and its
# power and levels checks read the partition's sign-off report, which a
# partition run empties first. With both levels built, the top's run read
# an empty report beside the partition's and counted no partition power
# (43.6 mW in place of 85.7), so it follows the partition's run.
signoff-imc_top: imc_top-eco signoff-imc_lane
	signoff run signoff/imc_top.toml --out build/signoff/imc_top

run-checks-imc_lane: imc_lane-abstract
	bash checks/run_all.sh imc_lane

run-checks-imc_top: imc_top-eco
	bash checks/run_all.sh imc_top

clean:
	rm -rf build/*
