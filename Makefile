# ----------------------------------------------------------------------------
# Makefile : instruction fetch unit build and sign-off
# ----------------------------------------------------------------------------

SHELL := /bin/bash
export TMPDIR := /tmp

include flow/flow.mk
include flow/route.mk
include flow/ir.mk
include checks/checks.mk
include eco/eco.mk
include eco/b0.mk

.PHONY: ci ci-parts function early check-floorplan

# ---------------------------------------------------------------- CI
# The function checks and the flow to placement share no file, so they run
# side by side, as do the early sign-off and the floorplan check after
# placement.
ci:
	$(MAKE) --no-print-directory -j2 ci-parts

ci-parts: function place early check-floorplan line_space_cases edge_space_cases

function: fill_lookup
	signoff run signoff/ifu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

early: place
	signoff run signoff/ifu.toml --early $(PLACED_ODB) --out build/signoff/ci-early
