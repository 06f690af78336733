# ============================================================================
# Makefile : Birzai-ELM build, test and sign-off entry
# ============================================================================

SHELL       := /bin/bash
THREADS     ?= 4
SIGNOFF_OUT ?= build/signoff_runs

export TMPDIR := /tmp

.PHONY: all help ci test

all: help

help:
	@echo "make ci          CI checks (lock, design, bench, slice flow to global placement, early checks, floorplan check)"
	@echo "make bench       testbench runs on the RTL"
	@echo "make model       protocol models (outside CI)"
	@echo "make prove-mutants  equivalence proofs of surviving mutants (outside CI)"
	@echo "make place       both levels through placement"
	@echo "make own-checks  the project's own sign-off scripts"
	@echo "make views       hand-off views of both levels from their final databases"
	@echo "make check-views views read back, slice timing model against its layout"
	@echo "make signoff     both levels to GDS, signoff on each, then own-checks"

# ============================================================================
# Stage fragments
# ============================================================================

-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include scripts/checks.mk
-include flow/views.mk
-include tests/formal/formal.mk

# ============================================================================
# Continuous integration
# ============================================================================

ci test:
	bash scripts/ci_checks.sh
