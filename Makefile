# ----------------------------------------------------------------------
# Makefile
# Build, test and sign-off entry points
# ----------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/nuc_engine.toml
PYTHON  ?= python3

.PHONY: all ci bench model-test cases early-check signoff clean

all: place

# ----------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------

include flow/Makefile.synth
include flow/Makefile.pnr
include flow/Makefile.route
include flow/Makefile.checks
include flow/Makefile.eco

# ----------------------------------------------------------------------
# Reference model and vectors
# ----------------------------------------------------------------------

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# ----------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

early-check: place
	signoff run $(CONFIG) --early build/pnr/place.odb --out build/signoff/early

ci:
	scripts/ci.sh

# Every stage from the checkout to GDS and the hand-off views, for the
# frozen release 1.0.1 database and the step limit ECO on it, then the
# sign-off command and the project's own checks on both
signoff: gds views timing
	scripts/signoff.sh

clean:
	rm -rf build/*
