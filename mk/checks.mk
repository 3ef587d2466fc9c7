# ============================================================================
# checks.mk
# Scan shift, flat timing and layout target checks
# ============================================================================

PYTHON         ?= python3
OPENROAD       ?= openroad
FLOW_HOME      ?= /opt/orfs/flow
CHECKS_BUILD   ?= $(or $(BUILD_DIR),build)/checks
SIGNOFF_BUILD  ?= $(or $(BUILD_DIR),build)/signoff
CHECKS_THREADS := 4
PART_VIEW_LEF  ?= build/views/plb_part.lef
PART_VIEW_LIB  ?= build/views/plb_part_ss.lib

.PHONY: scan-shift-part scan-shift-tile flat-timing flat-timing-placed check-bumps check-targets checks-force

checks-force:

# ============================================================================
# Scan shift
# ============================================================================

# Each level is simulated from its finished layout. The tile runs with the
# partition's netlist in place of its abstract.
SCAN_PART_DESIGN ?= build/part/final.def
SCAN_TILE_DESIGN ?= build/tile/final.def
SCAN_TILE_BLOCK  ?= build/part/final.def

scan-shift-part:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py --level part --design $(SCAN_PART_DESIGN) \
	  --build $(CHECKS_BUILD)/scan_part --threads $(CHECKS_THREADS)

scan-shift-tile:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py --level tile --design $(SCAN_TILE_DESIGN) \
	  --block $(SCAN_TILE_BLOCK) --lef $(PART_VIEW_LEF) --build $(CHECKS_BUILD)/scan_tile --threads $(CHECKS_THREADS)

# ============================================================================
# Flat timing
# ============================================================================

# Final netlists and extracted parasitics as sign-off writes them. CORNER in
# a parasitics path stands for each corner's name.
FLAT_BUILD        ?= $(CHECKS_BUILD)/flat
FLAT_TILE_NETLIST ?= $(SIGNOFF_BUILD)/plb_tile/layout/final.v
FLAT_PART_NETLIST ?= $(SIGNOFF_BUILD)/plb_part/layout/final.v
FLAT_TILE_SPEF    ?= $(SIGNOFF_BUILD)/plb_tile/parasitics/CORNER.spef
FLAT_PART_SPEF    ?= $(SIGNOFF_BUILD)/plb_part/parasitics/CORNER.spef
FLAT_SDC          ?= constraints/plb_tile.sdc
FLAT_IDEAL_CLOCKS ?= 0
FLAT_MODES        := func shift capture
FLAT_CORNERS      := SS FF

# Every mode and corner runs, and the target fails after the last if any
# of them failed
flat-timing: PNR_THREADS = $(CHECKS_THREADS)
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/*.rpt $(FLAT_BUILD)/*.log
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    FLOW_HOME=$(FLOW_HOME) SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	    FLAT_TILE_SPEF=$(subst CORNER,$$corner,$(FLAT_TILE_SPEF)) \
	    FLAT_PART_SPEF=$(subst CORNER,$$corner,$(FLAT_PART_SPEF)) \
	    FLAT_SDC=$(FLAT_SDC) FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) \
	    FLAT_REPORT=$(FLAT_BUILD)/$${mode}_$${corner}.rpt \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_BUILD)/$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -h "^flat timing" $(FLAT_BUILD)/$${mode}_$${corner}.log \
	      || { echo "flat timing $$mode $$corner: FAIL: no verdict"; tail -n 5 $(FLAT_BUILD)/$${mode}_$${corner}.log; }; \
	  done; \
	done; \
	grep -h "^flat timing" $(FLAT_BUILD)/*.log > $(FLAT_BUILD)/summary.rpt 2>/dev/null; \
	exit $$status

# Placed views with parasitics estimated from placement, until the levels
# are routed. The clocks stay ideal, since neither tree is built yet. The
# layouts are read as they stand and never rebuilt from here.
PLACED_BUILD    ?= $(CHECKS_BUILD)/placed
PLACED_PART_DEF ?= build/part/7_detail.def
PLACED_TILE_DEF ?= build/tile/6_detail.def

# placed_netlist: level, settings, layout, abstracts of its blocks
define placed_netlist
	FLOW_HOME=$(FLOW_HOME) NETLIST_SETTINGS=$(2) NETLIST_DEF=$(3) NETLIST_LEFS="$(4)" \
	  NETLIST_OUT=$(PLACED_BUILD)/$(1).v NETLIST_SPEF=$(PLACED_BUILD)/$(1).spef \
	  $(OPENROAD) -exit -no_splash -threads $(CHECKS_THREADS) scripts/write_netlist.tcl \
	  > $(PLACED_BUILD)/$(1).log 2>&1 || { tail -n 20 $(PLACED_BUILD)/$(1).log; exit 1; }
endef

flat-timing-placed:
	@mkdir -p $(PLACED_BUILD)
	@rm -f $(PLACED_BUILD)/*.v $(PLACED_BUILD)/*.spef
	$(call placed_netlist,plb_part,flow/part/settings.tcl,$(PLACED_PART_DEF),)
	$(call placed_netlist,plb_tile,flow/tile/settings.tcl,$(PLACED_TILE_DEF),$(PART_VIEW_LEF))
	@$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(CHECKS_BUILD)/flat_placed \
	  FLAT_TILE_NETLIST=$(PLACED_BUILD)/plb_tile.v FLAT_PART_NETLIST=$(PLACED_BUILD)/plb_part.v \
	  FLAT_TILE_SPEF=$(PLACED_BUILD)/plb_tile.spef FLAT_PART_SPEF=$(PLACED_BUILD)/plb_part.spef \
	  FLAT_IDEAL_CLOCKS=1

# ============================================================================
# Layout targets
# ============================================================================

TARGETS_PART_DEF  ?= build/part/final.def
TARGETS_TILE_DEF  ?= build/tile/final.def
TARGETS_PART_SPEF ?= $(SIGNOFF_BUILD)/plb_part/parasitics/SS.spef
TARGETS_TILE_SPEF ?= $(SIGNOFF_BUILD)/plb_tile/parasitics/SS.spef
CLOCK_BUILD       ?= $(CHECKS_BUILD)/clock

# A clock report that can't be written is left missing, which the target
# check then fails
$(CLOCK_BUILD)/plb_part.rpt: PNR_THREADS = $(CHECKS_THREADS)
$(CLOCK_BUILD)/plb_part.rpt: checks-force
	@mkdir -p $(@D)
	@rm -f $@
	@FLOW_HOME=$(FLOW_HOME) CLOCK_SETTINGS=flow/part/settings.tcl CLOCK_DEF=$(TARGETS_PART_DEF) \
	  CLOCK_SPEF=$(TARGETS_PART_SPEF) CLOCK_SDC=constraints/plb_part.sdc CLOCK_REPORT=$@ \
	  $(PNR_RUN) scripts/clock_report.tcl > $(basename $@).log 2>&1 || echo "clock report: partition failed, see $(basename $@).log"

$(CLOCK_BUILD)/plb_tile.rpt: PNR_THREADS = $(CHECKS_THREADS)
$(CLOCK_BUILD)/plb_tile.rpt: checks-force
	@mkdir -p $(@D)
	@rm -f $@
	@FLOW_HOME=$(FLOW_HOME) CLOCK_SETTINGS=flow/tile/settings.tcl CLOCK_DEF=$(TARGETS_TILE_DEF) \
	  CLOCK_SPEF=$(TARGETS_TILE_SPEF) CLOCK_SDC=constraints/plb_tile.sdc CLOCK_REPORT=$@ \
	  CLOCK_LEFS=$(PART_VIEW_LEF) CLOCK_LIBS=$(PART_VIEW_LIB) CLOCK_BLOCKS=plb_part \
	  $(PNR_RUN) scripts/clock_report.tcl > $(basename $@).log 2>&1 || echo "clock report: tile failed, see $(basename $@).log"

# Feed points in the tile's sign-off configuration against the bump plan
check-bumps: build/tile/1_floorplan.odb
	$(PYTHON) scripts/bump_sources.py flow/tile/settings.tcl build/tile/1_floorplan_plan.json signoff/plb_tile.toml

check-targets: $(CLOCK_BUILD)/plb_part.rpt $(CLOCK_BUILD)/plb_tile.rpt
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_targets.py \
	  --part-def $(TARGETS_PART_DEF) --tile-def $(TARGETS_TILE_DEF) --part-lef $(PART_VIEW_LEF) \
	  --part-clock $(CLOCK_BUILD)/plb_part.rpt --tile-clock $(CLOCK_BUILD)/plb_tile.rpt \
	  --part-signoff $(SIGNOFF_BUILD)/plb_part/report.json --tile-signoff $(SIGNOFF_BUILD)/plb_tile/report.json --tile-name plb_tile \
	  --report $(CHECKS_BUILD)/targets.rpt
