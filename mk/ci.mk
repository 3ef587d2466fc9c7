# ============================================================================
# ci.mk
# Checks of every landing
# ============================================================================

CI_DIR    := $(BUILD_DIR)/ci
CI_STEPS  := ci-model ci-function ci-part-flow ci-part-gates ci-equiv ci-early-part ci-early-tile ci-floorplan
SIGNOFF   ?= signoff

.PHONY: ci $(CI_STEPS)

# Each step runs to its end with its log kept, and the run ends with one
# count line, so a failing step does not hide the others.
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; tail -n 40 $(CI_DIR)/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Steps
# ============================================================================

ci-model: model-test cases-check

ci-function:
	$(SIGNOFF) run signoff/plb_tile.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/tile-function

# Mutants run from the first landing whose bench passes, and coverage from
# the RTL freeze.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS            ?= 8

ci-part-flow: synth-part part-detail

# Constraints, macros and supplies of the placed partition
$(PART_BUILD)/gates.rpt $(PART_BUILD)/7_detail.v &: $(call part_sig,$(PART_BUILD)/7_detail.def flow/part/gates.tcl $(PART_COMMON) $(PART_SDC))
	$(PART_ENV) $(PNR_RUN) flow/part/gates.tcl > $(PART_BUILD)/logs/gates.log 2>&1 \
	  || { tail -n 30 $(PART_BUILD)/logs/gates.log; exit 1; }

ci-part-gates: $(PART_BUILD)/gates.rpt

# The placed netlist holds repair cells of every threshold flavour
$(CI_DIR)/placed_libraries.txt: $(SYNTH_DIR)/plb_part/libraries.txt
	@mkdir -p $(@D)
	{ grep -v fakeram $<; grep _LVT_ $< | sed 's/_LVT_/_SLVT_/'; grep fakeram $<; } > $@

ci-equiv: $(PART_BUILD)/7_detail.v $(CI_DIR)/placed_libraries.txt
	$(MAKE) --no-print-directory equiv-part EQUIV_PART_NETLIST=$(PART_BUILD)/7_detail.v \
	  EQUIV_PART_LIBS=$(CI_DIR)/placed_libraries.txt

ci-early-part: $(PART_BUILD)/7_detail.def
	$(SIGNOFF) run signoff/plb_part.toml --early $(PART_BUILD)/7_detail.def --out $(CI_DIR)/part-early

ci-early-tile: synth-tile
	$(SIGNOFF) run signoff/plb_tile.toml --early $(SYNTH_DIR)/plb_tile/synth.v --out $(CI_DIR)/tile-early

ci-floorplan: part-check
