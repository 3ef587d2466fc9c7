# ============================================================================
# Makefile
# Build, test and sign-off of the mask builder tile
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := help

BUILD_DIR    ?= build
PYTHON       ?= python3

include tools/tools.mk
# The CI steps name the other fragments' variables, so they come last.
include $(filter-out mk/ci.mk,$(sort $(wildcard mk/*.mk)))
include mk/ci.mk

# ============================================================================
# Entry points
# ============================================================================

.PHONY: help test ci signoff views

help:
	@echo "make test      checks of every landing (the CI run)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
	@echo "make views     the partition's abstract and timing views for the tile"
	@echo "make handoff   hand-off set of both levels: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make cases     regenerate the bench's cases from the reference model"
	@echo "make cell-count  cells by class and stage, and hold buffer causes, of BUILD_DIR"

test: ci

# Every level to GDS, then the sign-off command one level at a time and the
# project's own checks, the floorplan check of the stitched tile first; a
# failing step stops the run. SIGNOFF_FLAGS=--record
# writes both runs' figures into runs/signoff.csv.
signoff: part-gds views tile-gds
	$(SIGNOFF) run signoff/plb_part.toml -j 6 $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/plb_tile.toml -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) tile-check TILE_STITCHED=build/tile/final.def
	$(MAKE) scan-shift-part scan-shift-tile xcheck flat-timing check-bumps check-targets handoff
