# ============================================================================
# count.mk
# Cell counts by class and stage for both levels
# ============================================================================

# The reports are written under this checkout's own build folder, so that a
# build folder that is shared and read-only can be counted too.
CELL_COUNT_DIR      ?= build/checks
CELL_COUNT_LEF_part :=
CELL_COUNT_LEF_tile  = --lef $(BUILD_DIR)/views/plb_part.lef

.PHONY: cell-count cell-count-part cell-count-tile

cell-count: cell-count-part cell-count-tile

cell-count-part cell-count-tile: cell-count-%:
	@mkdir -p $(CELL_COUNT_DIR)
	@test -n "$(wildcard $(BUILD_DIR)/$*/[0-9]*_*.def)" \
	  || { echo "cell count: FAIL: no stage DEF in $(BUILD_DIR)/$*"; exit 1; }
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/cell_count.py --settings flow/$*/settings.tcl \
	  $(CELL_COUNT_LEF_$*) --report $(CELL_COUNT_DIR)/cell-count-$*.txt \
	  $(wildcard $(BUILD_DIR)/$*/[0-9]*_*.def)
