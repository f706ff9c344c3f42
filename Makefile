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

# Release 1.2: the released RTL, model and testbench with the ECO's patch,
# in a copy under build/eco1/src
.PHONY: eco1-source
eco1-source:
	bash eco/apply.sh eco/eco1 build/eco1/src

# ---------------------------------------------------------------------------
# Implementation
# ---------------------------------------------------------------------------
-include flow/flow.mk

# ---------------------------------------------------------------------------
# Hand-off views of both levels in build/handoff
# ---------------------------------------------------------------------------
# The stand-alone SDC files are read back against each level's sign-off
# report, so make signoff comes first. The top is handed off from release
# 1.2's ECO (HANDOFF_TOP=imc_top_eco1, flow/common/views.sh) and the
# partition from release 1.1's database. The manifest marks each file
# changed or unchanged against release 1.1's hand-off.
views: imc_lane-abstract imc_top-eco1 imc_top-abstract
	bash flow/common/views.sh

# The read-back check on the partition's hand-off files, with a clock and
# a budget taken out; needs make views
.PHONY: test-views
test-views:
	python3 -m pytest -q tests/test_handoff_sdc_build.py

# Layout pictures of both routed levels, written into runs/ (RUNS_DIR), and
# of release 1.2's top with a close-up of its ECO. The changed nets are
# ECO1_NETS, by default those that the eco1 stage lists beside its database
# (eco1_nets.txt).
PYTHON_EXE ?= python3
RUNS_DIR   ?= runs
ECO1_NETS  ?=

.PHONY: pictures
pictures: imc_lane-final imc_top-final imc_top-eco1
	mkdir -p $(RUNS_DIR)
	$(PYTHON_EXE) flow/common/picture.py imc_top $(RUNS_DIR)/imc_top_layout.png
	$(PYTHON_EXE) flow/common/picture.py imc_lane $(RUNS_DIR)/imc_lane_layout.png --width 1100
	$(PYTHON_EXE) flow/common/picture.py imc_top $(RUNS_DIR)/imc_top_eco1_layout.png --variant eco1
	$(PYTHON_EXE) flow/common/picture.py imc_top $(RUNS_DIR)/imc_top_eco1_area.png --variant eco1 --area \
	    $(if $(ECO1_NETS),--nets "$(ECO1_NETS)")

# ---------------------------------------------------------------------------
# The project's own checks of a routed level
# ---------------------------------------------------------------------------
# imc_top is release 1.1's top and imc_top_eco1 release 1.2's, on the
# patched RTL (checks/levels.sh).
.PHONY: checks checks-imc_lane checks-imc_top checks-imc_top_eco1

checks-imc_lane: imc_lane-final
	bash checks/run_all.sh imc_lane

checks-imc_top: imc_top-eco
	bash checks/run_all.sh imc_top

checks-imc_top_eco1: imc_top-eco1 eco1-source
	bash checks/run_all.sh imc_top_eco1

checks: checks-imc_lane checks-imc_top checks-imc_top_eco1

# ---------------------------------------------------------------------------
# Sign-off of both levels and the ECO, then the own checks
# ---------------------------------------------------------------------------
# Each level is signed off and checked as soon as its views are built, so
# that the partition's sign-off runs while the top is still in layout, and
# release 1.2's ECO level as soon as its database is routed. A failing
# level does not stop the others (-k), and the target fails if any did.
.PHONY: signoff-all signoff-imc_lane signoff-imc_top signoff-imc_top_eco1
.PHONY: run-checks-imc_lane run-checks-imc_top run-checks-imc_top_eco1

signoff:
	$(MAKE) -k -j4 signoff-all

signoff-all: signoff-imc_lane signoff-imc_top signoff-imc_top_eco1 \
             run-checks-imc_lane run-checks-imc_top run-checks-imc_top_eco1 imc_top-abstract

signoff-imc_lane: imc_lane-abstract
	signoff run signoff/imc_lane.toml --out build/signoff/imc_lane

# Release 1.1's top reads the partition's views and its own ECO database
signoff-imc_top: imc_top-eco
	signoff run signoff/imc_top.toml --out build/signoff/imc_top

run-checks-imc_lane: imc_lane-abstract
	bash checks/run_all.sh imc_lane

run-checks-imc_top: imc_top-eco
	bash checks/run_all.sh imc_top

signoff-imc_top_eco1: imc_top-eco1 eco1-source
	signoff run signoff/imc_top_eco1.toml --out build/signoff/imc_top_eco1

run-checks-imc_top_eco1: imc_top-eco1 eco1-source
	bash checks/run_all.sh imc_top_eco1

clean:
	rm -rf build/*
