# ============================================================================
# handoff.mk
# Hand-off views and files of both levels
# ============================================================================

# The Makefile takes this file in name order, ahead of the partition and tile
# fragments, so every path that a rule names is set here.
COMMA               := ,
HANDOFF_DIR         := build/handoff
HANDOFF_WORK        := build/handoff_work
HANDOFF_PART_BUILD  ?= build/part
HANDOFF_TILE_BUILD  ?= build/tile
TILE_VIEWS_WORK     := build/tile_views
TILE_VIEWS_FLOW     := flow/handoff
TILE_VIEWS_SOURCE   ?= $(HANDOFF_TILE_BUILD)/final.odb
TILE_VIEWS_SPEF     ?= $(HANDOFF_TILE_BUILD)/final.spef
TILE_VIEWS_SDC      ?= constraints/plb_tile.sdc
TILE_VIEWS_PART_DIR ?= build/views
TILE_VIEWS_PART_LEF := $(TILE_VIEWS_PART_DIR)/plb_part.lef
TILE_VIEWS_LEF      := $(HANDOFF_DIR)/plb_tile.lef
TILE_VIEWS_CORNERS  := ss tt ff
HANDOFF_FLAT_REPORTS := summary.rpt $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner).rpt))

# ============================================================================
# Tile views
# ============================================================================

# The constraints leave out the port drivers for a view session
TILE_VIEWS_ENV      := SDC_PORT_DRIVERS=0 SDC_TIMING_VIEW=1 TILE_VIEW_SOURCE=$(TILE_VIEWS_SOURCE) \
                       TILE_VIEW_PARASITICS=$(TILE_VIEWS_SPEF) TILE_VIEW_SDC=$(TILE_VIEWS_SDC) \
                       TILE_VIEW_PART_LEF=$(TILE_VIEWS_PART_LEF) TILE_VIEW_WORK=$(TILE_VIEWS_WORK)
TILE_VIEWS_INPUTS   := $(TILE_VIEWS_SOURCE) $(TILE_VIEWS_SPEF) $(TILE_VIEWS_SDC) $(TILE_VIEWS_PART_LEF) \
                       $(TILE_VIEWS_FLOW)/tile_views.tcl $(TILE_VIEWS_FLOW)/settings.tcl \
                       flow/tile/settings.tcl flow/common/libraries.tcl

tile_views_sig = $(addprefix $(TILE_VIEWS_WORK)/sig/,$(addsuffix .sha,$(1)))

$(TILE_VIEWS_WORK)/sig/%.sha: % handoff-force
	@mkdir -p $(@D)
	@sha1sum $* | cmp -s - $@ 2>/dev/null || sha1sum $* > $@

handoff-force:

# tile_views_corner: corner, outputs, extra variables
# Each corner reads the partition's view of the same corner.
define tile_views_corner
$(2) &: $(call tile_views_sig,$(TILE_VIEWS_INPUTS) $(TILE_VIEWS_PART_DIR)/plb_part_$(1).lib)
	@mkdir -p $(HANDOFF_DIR) $(TILE_VIEWS_WORK)/logs
	@echo "tile view $(1)"
	@start=$$$$(date +%s); \
	FLOW_HOME=$$(FLOW_HOME) $(TILE_VIEWS_ENV) TILE_VIEW_CORNER=$(1) \
	  TILE_VIEW_PART_LIB=$(TILE_VIEWS_PART_DIR)/plb_part_$(1).lib $(3) \
	  $$(PNR_RUN) $(TILE_VIEWS_FLOW)/tile_views.tcl > $(TILE_VIEWS_WORK)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(TILE_VIEWS_WORK)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(TILE_VIEWS_WORK)/logs/runtimes.txt
endef

# Slow corner with the abstract, then the typical and fast corners, one
# session at a time
$(eval $(call tile_views_corner,ss,$(TILE_VIEWS_LEF) $(HANDOFF_DIR)/plb_tile_ss.lib,\
  TILE_VIEW_LIBERTY=$(HANDOFF_DIR)/plb_tile_ss.lib TILE_VIEW_LEF=$(TILE_VIEWS_LEF)))
$(eval $(call tile_views_corner,tt,$(HANDOFF_DIR)/plb_tile_tt.lib,TILE_VIEW_LIBERTY=$(HANDOFF_DIR)/plb_tile_tt.lib))
$(eval $(call tile_views_corner,ff,$(HANDOFF_DIR)/plb_tile_ff.lib,TILE_VIEW_LIBERTY=$(HANDOFF_DIR)/plb_tile_ff.lib))
$(HANDOFF_DIR)/plb_tile_tt.lib: | $(HANDOFF_DIR)/plb_tile_ss.lib
$(HANDOFF_DIR)/plb_tile_ff.lib: | $(HANDOFF_DIR)/plb_tile_tt.lib

TILE_VIEWS_FILES    := plb_tile.lef $(foreach corner,$(TILE_VIEWS_CORNERS),plb_tile_$(corner).lib)

# ============================================================================
# Copied files
# ============================================================================

# Name in the hand-off folder, then its source
HANDOFF_COPIES      := \
    plb_part.gds=$(HANDOFF_PART_BUILD)/final.gds \
    plb_part.lef=$(TILE_VIEWS_PART_LEF) \
    $(foreach corner,$(TILE_VIEWS_CORNERS),plb_part_$(corner).lib=$(TILE_VIEWS_PART_DIR)/plb_part_$(corner).lib) \
    plb_part.v=$(HANDOFF_PART_BUILD)/final.v \
    plb_part.spef=$(HANDOFF_PART_BUILD)/final.spef \
    plb_part_pin_order.csv=flow/part/pin_order.csv \
    plb_tile.gds=$(HANDOFF_TILE_BUILD)/final.gds \
    plb_tile.v=$(HANDOFF_TILE_BUILD)/final.v \
    plb_tile.spef=$(TILE_VIEWS_SPEF) \
    plb_tile_pin_order.csv=flow/tile/pin_order.csv \
    $(foreach report,$(HANDOFF_FLAT_REPORTS),flat_timing_$(report)=$(FLAT_BUILD)/$(report))

handoff_name         = $(firstword $(subst =, ,$(1)))
handoff_source       = $(lastword $(subst =, ,$(1)))
HANDOFF_COPY_FILES  := $(foreach copy,$(HANDOFF_COPIES),$(call handoff_name,$(copy)))

$(foreach copy,$(HANDOFF_COPIES),$(eval $(HANDOFF_DIR)/$(call handoff_name,$(copy)): $(call handoff_source,$(copy))))

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPY_FILES)):
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Constraints by mode
# ============================================================================

# Each level's constraints are read on its routed database in the mode that
# SIGNOFF_MODE selects, as the sign-off reads them, and written out with
# every budget as a number.
HANDOFF_MODES       := func shift capture
HANDOFF_SDC_FILES   := $(foreach level,plb_part plb_tile,$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc))
HANDOFF_SDC_WRITER  := $(TILE_VIEWS_FLOW)/write_sdc.tcl flow/common/libraries.tcl

HANDOFF_PART_SDC_ENV = HANDOFF_SETTINGS=flow/part/settings.tcl HANDOFF_SOURCE=$(HANDOFF_PART_BUILD)/final.odb \
                       HANDOFF_SPEF=$(HANDOFF_PART_BUILD)/final.spef HANDOFF_SDC=constraints/plb_part.sdc
HANDOFF_TILE_SDC_ENV = HANDOFF_SETTINGS=flow/tile/settings.tcl HANDOFF_SOURCE=$(TILE_VIEWS_SOURCE) \
                       HANDOFF_SPEF=$(TILE_VIEWS_SPEF) HANDOFF_SDC=constraints/plb_tile.sdc \
                       HANDOFF_BLOCK_LEF=$(TILE_VIEWS_PART_LEF) \
                       HANDOFF_BLOCK_LIB_SS=$(TILE_VIEWS_PART_DIR)/plb_part_ss.lib \
                       HANDOFF_BLOCK_LIB_FF=$(TILE_VIEWS_PART_DIR)/plb_part_ff.lib

# handoff_sdc: level, mode, variables, inputs
define handoff_sdc
$(HANDOFF_DIR)/$(1)_$(2).sdc: $(4) $(HANDOFF_SDC_WRITER) flow/$(if $(filter plb_part,$(1)),part,tile)/settings.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	@FLOW_HOME=$$(FLOW_HOME) SIGNOFF_MODE=$(2) $(3) HANDOFF_OUT=$$@ \
	  $$(PNR_RUN) $(TILE_VIEWS_FLOW)/write_sdc.tcl > $(HANDOFF_WORK)/logs/$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -n 30 $(HANDOFF_WORK)/logs/$(1)_$(2).log; exit 1; }
	@grep -h "^handoff sdc" $(HANDOFF_WORK)/logs/$(1)_$(2).log
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,plb_part,$(mode),$(HANDOFF_PART_SDC_ENV),\
  $(HANDOFF_PART_BUILD)/final.odb $(HANDOFF_PART_BUILD)/final.spef constraints/plb_part.sdc)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,plb_tile,$(mode),$(HANDOFF_TILE_SDC_ENV),\
  $(TILE_VIEWS_SOURCE) $(TILE_VIEWS_SPEF) constraints/plb_tile.sdc $(TILE_VIEWS_PART_LEF) \
  $(TILE_VIEWS_PART_DIR)/plb_part_ss.lib $(TILE_VIEWS_PART_DIR)/plb_part_ff.lib)))

# ============================================================================
# Constraints read back
# ============================================================================

# Each written file is read in a fresh session with only the netlist,
# parasitics and Liberty of the hand-off set and the kit. Any warning or
# error while it is read, such as a name that matches nothing, fails it.
HANDOFF_READ_ERRORS := \[(WARNING|ERROR) [A-Z]+-[0-9]+\]|^Error|not found
HANDOFF_PART_CHECK_ENV = CHECK_SETTINGS=flow/part/settings.tcl CHECK_NETLIST=$(HANDOFF_DIR)/plb_part.v \
                         CHECK_SPEF=$(HANDOFF_DIR)/plb_part.spef
HANDOFF_TILE_CHECK_ENV = CHECK_SETTINGS=flow/tile/settings.tcl CHECK_NETLIST=$(HANDOFF_DIR)/plb_tile.v \
                         CHECK_SPEF=$(HANDOFF_DIR)/plb_tile.spef CHECK_BLOCK_LEF=$(HANDOFF_DIR)/plb_part.lef \
                         CHECK_BLOCK_LIB_SS=$(HANDOFF_DIR)/plb_part_ss.lib \
                         CHECK_BLOCK_LIB_FF=$(HANDOFF_DIR)/plb_part_ff.lib

# handoff_read: constraints file, variables, log
define handoff_read
	@mkdir -p $(HANDOFF_WORK)/logs
	@FLOW_HOME=$(FLOW_HOME) $(2) CHECK_SDC=$(1) $(PNR_RUN) $(TILE_VIEWS_FLOW)/check_sdc.tcl > $(3) 2>&1 \
	  || { tail -n 20 $(3); echo "sdc read-back: FAIL: $(1)"; exit 1; }
	@sed -n '/^sdc read-back: begin/,/^sdc read-back: end/p' $(3) > $(3:.log=.sdc_read.log)
	@grep -q "^sdc read-back: end" $(3:.log=.sdc_read.log) || { echo "sdc read-back: FAIL: $(1) was not read to its end"; exit 1; }
	@if grep -E "$(HANDOFF_READ_ERRORS)" $(3:.log=.sdc_read.log); then echo "sdc read-back: FAIL: $(1)"; exit 1; fi
	@echo "sdc read-back: PASS: $(1)"
endef

$(HANDOFF_WORK)/read_plb_part_%.ok: $(HANDOFF_DIR)/plb_part_%.sdc $(HANDOFF_DIR)/plb_part.v $(HANDOFF_DIR)/plb_part.spef \
    $(TILE_VIEWS_FLOW)/check_sdc.tcl
	$(call handoff_read,$<,$(HANDOFF_PART_CHECK_ENV),$(HANDOFF_WORK)/logs/read_plb_part_$*.log)
	@touch $@

$(HANDOFF_WORK)/read_plb_tile_%.ok: $(HANDOFF_DIR)/plb_tile_%.sdc $(HANDOFF_DIR)/plb_tile.v $(HANDOFF_DIR)/plb_tile.spef \
    $(HANDOFF_DIR)/plb_part.lef $(HANDOFF_DIR)/plb_part_ss.lib $(HANDOFF_DIR)/plb_part_ff.lib $(TILE_VIEWS_FLOW)/check_sdc.tcl
	$(call handoff_read,$<,$(HANDOFF_TILE_CHECK_ENV),$(HANDOFF_WORK)/logs/read_plb_tile_$*.log)
	@touch $@

HANDOFF_READ_STAMPS := $(foreach file,$(HANDOFF_SDC_FILES),$(HANDOFF_WORK)/read_$(file:.sdc=.ok))

# A single file by hand: make handoff-read-sdc SDC=FILE LEVEL=plb_part
.PHONY: handoff-read-sdc
handoff-read-sdc:
	$(call handoff_read,$(SDC),$(if $(filter plb_tile,$(LEVEL)),$(HANDOFF_TILE_CHECK_ENV),$(HANDOFF_PART_CHECK_ENV)),$(HANDOFF_WORK)/logs/read_by_hand.log)

# ============================================================================
# Flat timing reports
# ============================================================================

# The hand-off takes the reports of the last make flat-timing, which make
# signoff runs before it; it never reruns flat timing, and stops if a
# report is missing.
$(addprefix $(FLAT_BUILD)/,$(HANDOFF_FLAT_REPORTS)):
	@echo "hand-off: no flat timing report $@; run make flat-timing first"
	@exit 1

# ============================================================================
# Tables
# ============================================================================

HANDOFF_TABLES      := plb_pin_tables.rst port_budgets.rst power_ir.rst clock_latency.rst
HANDOFF_PART_SIGNOFF ?= $(SIGNOFF_BUILD)/plb_part/report.json
HANDOFF_TILE_SIGNOFF ?= $(SIGNOFF_BUILD)/plb_tile/report.json
HANDOFF_TILE_PLAN    ?= $(HANDOFF_TILE_BUILD)/1_floorplan_plan.json

$(HANDOFF_DIR)/plb_pin_tables.rst: flow/part/pin_order.csv flow/tile/pin_order.csv \
    $(HANDOFF_DIR)/plb_part.lef $(HANDOFF_DIR)/plb_tile.lef $(TILE_VIEWS_FLOW)/pin_tables.py
	@$(PYTHON) $(TILE_VIEWS_FLOW)/pin_tables.py --part-order flow/part/pin_order.csv \
	  --part-lef $(HANDOFF_DIR)/plb_part.lef --tile-order flow/tile/pin_order.csv \
	  --tile-lef $(HANDOFF_DIR)/plb_tile.lef --out $@

# The integration notes include the tables from doc/pin_tables.rst
.PHONY: pin-tables
pin-tables: $(HANDOFF_DIR)/plb_pin_tables.rst
	cp $< doc/pin_tables.rst

$(HANDOFF_DIR)/port_budgets.rst: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC_FILES)) \
    $(addprefix $(FLAT_BUILD)/,$(HANDOFF_FLAT_REPORTS)) $(TILE_VIEWS_FLOW)/port_budgets.py
	@$(PYTHON) $(TILE_VIEWS_FLOW)/port_budgets.py --handoff $(HANDOFF_DIR) --flat $(FLAT_BUILD) --out $@ \
	  || { rm -f $@; exit 1; }

# Insertion delay at the clock pins of both levels, read from the hand-off
# views of each corner
HANDOFF_LATENCY_VIEWS := $(foreach corner,$(TILE_VIEWS_CORNERS),\
    plb_tile:$(corner):$(HANDOFF_DIR)/plb_tile_$(corner).lib:clk$(COMMA)pclk \
    plb_part:$(corner):$(HANDOFF_DIR)/plb_part_$(corner).lib:clk)

$(HANDOFF_DIR)/clock_latency.rst: $(foreach corner,$(TILE_VIEWS_CORNERS),\
    $(HANDOFF_DIR)/plb_tile_$(corner).lib $(HANDOFF_DIR)/plb_part_$(corner).lib) $(TILE_VIEWS_FLOW)/clock_latency.py
	@$(PYTHON) $(TILE_VIEWS_FLOW)/clock_latency.py $(addprefix --view ,$(HANDOFF_LATENCY_VIEWS)) --out $@ \
	  || { rm -f $@; exit 1; }

# Rewritten on every run, so a missing or changed sign-off report is never
# passed over
$(HANDOFF_DIR)/power_ir.rst: handoff-force
	@$(PYTHON) $(TILE_VIEWS_FLOW)/power_ir.py --part-report $(HANDOFF_PART_SIGNOFF) \
	  --tile-report $(HANDOFF_TILE_SIGNOFF) --part-limits signoff/plb_part.limits.toml \
	  --tile-limits signoff/plb_tile.limits.toml --tile-config signoff/plb_tile.toml \
	  --tile-settings flow/tile/settings.tcl --tile-plan $(HANDOFF_TILE_PLAN) --out $@ \
	  || { rm -f $@; exit 1; }

# ============================================================================
# Hand-off set
# ============================================================================

# The list holds every file with its checksum and where it came from, and
# the revision of the checkout that wrote it.
HANDOFF_LINE        := printf '%-28s %-40s %s\n'
handoff_sha          = $$(sha1sum < $(HANDOFF_DIR)/$(1) | cut -c1-40)

.PHONY: handoff handoff-clean handoff-force

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPY_FILES) $(TILE_VIEWS_FILES) $(HANDOFF_SDC_FILES) $(HANDOFF_TABLES)) \
    $(HANDOFF_READ_STAMPS)
	@{ echo "revision $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	  $(HANDOFF_LINE) file sha1 source; \
	  $(foreach copy,$(HANDOFF_COPIES),\
	    $(HANDOFF_LINE) $(call handoff_name,$(copy)) $(call handoff_sha,$(call handoff_name,$(copy))) \
	      $(call handoff_source,$(copy));) \
	  $(HANDOFF_LINE) plb_tile.lef $(call handoff_sha,plb_tile.lef) "$(TILE_VIEWS_SOURCE)"; \
	  $(foreach corner,$(TILE_VIEWS_CORNERS),\
	    $(HANDOFF_LINE) plb_tile_$(corner).lib $(call handoff_sha,plb_tile_$(corner).lib) \
	      "$(TILE_VIEWS_SOURCE) with $(TILE_VIEWS_PART_DIR)/plb_part_$(corner).lib";) \
	  $(foreach mode,$(HANDOFF_MODES),\
	    $(HANDOFF_LINE) plb_part_$(mode).sdc $(call handoff_sha,plb_part_$(mode).sdc) \
	      "constraints/plb_part.sdc on $(HANDOFF_PART_BUILD)/final.odb";) \
	  $(foreach mode,$(HANDOFF_MODES),\
	    $(HANDOFF_LINE) plb_tile_$(mode).sdc $(call handoff_sha,plb_tile_$(mode).sdc) \
	      "constraints/plb_tile.sdc on $(TILE_VIEWS_SOURCE)";) \
	  $(HANDOFF_LINE) plb_pin_tables.rst $(call handoff_sha,plb_pin_tables.rst) \
	    "flow/part/pin_order.csv flow/tile/pin_order.csv with the abstracts"; \
	  $(HANDOFF_LINE) port_budgets.rst $(call handoff_sha,port_budgets.rst) \
	    "hand-off SDC files with $(FLAT_BUILD)"; \
	  $(HANDOFF_LINE) clock_latency.rst $(call handoff_sha,clock_latency.rst) \
	    "the timing views of both levels"; \
	  $(HANDOFF_LINE) power_ir.rst $(call handoff_sha,power_ir.rst) \
	    "$(HANDOFF_PART_SIGNOFF) $(HANDOFF_TILE_SIGNOFF) $(HANDOFF_TILE_PLAN)"; \
	} > $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt
	@cmp -s $(HANDOFF_DIR)/plb_pin_tables.rst doc/pin_tables.rst \
	  || echo "hand-off: doc/pin_tables.rst differs from the hand-off set; make pin-tables updates it"
	@cat $(HANDOFF_DIR)/flat_timing_summary.rpt

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) $(TILE_VIEWS_WORK)
