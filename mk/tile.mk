# ============================================================================
# tile.mk
# Partition views and tile layout stages to detailed placement
# ============================================================================

PYTHON        ?= python3
OPENROAD      ?= openroad

# ============================================================================
# Partition views
# ============================================================================

VIEWS_BUILD   := build/views
VIEWS_FLOW    := flow/views
VIEWS_SOURCE  ?= build/part/final.odb
VIEWS_SDC     ?= constraints/plb_part.sdc
VIEWS_LEF     := $(VIEWS_BUILD)/plb_part.lef
VIEWS_SLOW    := $(VIEWS_BUILD)/plb_part_ss.lib
VIEWS_FAST    := $(VIEWS_BUILD)/plb_part_ff.lib
VIEWS_TYPICAL := $(VIEWS_BUILD)/plb_part_tt.lib

# The constraints leave out the port drivers for a view session
VIEWS_ENV     := FLOW_HOME=$(FLOW_HOME) SDC_PORT_DRIVERS=0 SDC_TIMING_VIEW=1 VIEW_SOURCE=$(VIEWS_SOURCE) \
                 VIEW_SDC=$(VIEWS_SDC) VIEW_BUILD=$(VIEWS_BUILD)
VIEWS_INPUTS  := $(VIEWS_SOURCE) $(VIEWS_SDC) $(VIEWS_FLOW)/views.tcl $(VIEWS_FLOW)/settings.tcl \
                 flow/part/settings.tcl flow/common/libraries.tcl

views_sig = $(addprefix $(VIEWS_BUILD)/sig/,$(addsuffix .sha,$(1)))

$(VIEWS_BUILD)/sig/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha1sum $* | cmp -s - $@ 2>/dev/null || sha1sum $* > $@

# views_corner: corner, outputs, extra variables
define views_corner
$(2) &: $(call views_sig,$(VIEWS_INPUTS))
	@mkdir -p $(VIEWS_BUILD)/logs
	@echo "partition view $(1)"
	@start=$$$$(date +%s); \
	$(VIEWS_ENV) VIEW_CORNER=$(1) $(3) $(PNR_RUN) $(VIEWS_FLOW)/views.tcl > $(VIEWS_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(VIEWS_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(VIEWS_BUILD)/logs/runtimes.txt
endef

# Slow corner with the abstract, then the typical and fast corners
$(eval $(call views_corner,ss,$(VIEWS_LEF) $(VIEWS_SLOW) $(VIEWS_BUILD)/plb_part_ss.latency,VIEW_LIBERTY=$(VIEWS_SLOW) VIEW_LEF=$(VIEWS_LEF)))
$(eval $(call views_corner,ff,$(VIEWS_FAST) $(VIEWS_BUILD)/plb_part_ff.latency,VIEW_LIBERTY=$(VIEWS_FAST)))
$(eval $(call views_corner,tt,$(VIEWS_TYPICAL) $(VIEWS_BUILD)/plb_part_tt.latency,VIEW_LIBERTY=$(VIEWS_TYPICAL)))
$(VIEWS_FAST): | $(VIEWS_SLOW)
$(VIEWS_TYPICAL): | $(VIEWS_FAST)

# ============================================================================
# Tile stages
# ============================================================================

TILE_BUILD    := build/tile
TILE_FLOW     := flow/tile
TILE_NETLIST  ?= build/synth/plb_tile/synth.v
TILE_SDC      ?= constraints/plb_tile.sdc
TILE_LIMITS   := signoff/plb_tile.limits.toml

TILE_COMMON   := $(TILE_FLOW)/settings.tcl $(TILE_FLOW)/helpers.tcl flow/common/libraries.tcl \
                 $(VIEWS_LEF) $(VIEWS_SLOW)
TILE_ENV      := FLOW_HOME=$(FLOW_HOME) LAYOUT_BUILD=$(TILE_BUILD) LAYOUT_NETLIST=$(TILE_NETLIST) LAYOUT_SDC=$(TILE_SDC) \
                 LAYOUT_PART_LEF=$(VIEWS_LEF) LAYOUT_PART_LIB=$(VIEWS_SLOW)

tile_sig = $(addprefix $(TILE_BUILD)/sig/,$(addsuffix .sha,$(1)))

$(TILE_BUILD)/sig/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha1sum $* | cmp -s - $@ 2>/dev/null || sha1sum $* > $@

# tile_stage: stage name, outputs besides the database, inputs besides the
# settings, the views and the stage script
define tile_stage
$(TILE_BUILD)/$(1).odb $(TILE_BUILD)/$(1).def $(2) &: $(call tile_sig,$(3) $(TILE_COMMON) $(TILE_FLOW)/$(1).tcl)
	@mkdir -p $(TILE_BUILD)/logs
	@echo "tile stage $(1)"
	@start=$$$$(date +%s); \
	$(TILE_ENV) $(PNR_RUN) $(TILE_FLOW)/$(1).tcl > $(TILE_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(TILE_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(TILE_BUILD)/logs/runtimes.txt
endef

$(eval $(call tile_stage,1_floorplan,$(TILE_BUILD)/1_floorplan.rpt,$(TILE_NETLIST) $(TILE_FLOW)/floorplan.py flow/common/tcl_settings.py))
$(eval $(call tile_stage,2_pins,$(TILE_BUILD)/pin_order.csv,$(TILE_BUILD)/1_floorplan.def $(TILE_FLOW)/pins.py flow/common/tcl_settings.py))
$(eval $(call tile_stage,3_power,$(TILE_BUILD)/3_power.rpt,$(TILE_BUILD)/2_pins.def))
$(eval $(call tile_stage,4_spine,$(TILE_BUILD)/4_spine.rpt,$(TILE_BUILD)/3_power.def))
$(eval $(call tile_stage,5_place,$(TILE_BUILD)/5_place.rpt,$(TILE_BUILD)/4_spine.def $(TILE_SDC)))
$(eval $(call tile_stage,6_detail,$(TILE_BUILD)/6_detail.rpt,$(TILE_BUILD)/5_place.def $(TILE_SDC)))

# ============================================================================
# Picture and floorplan check
# ============================================================================

$(TILE_BUILD)/placed.png: $(call tile_sig,$(TILE_BUILD)/6_detail.def $(TILE_FLOW)/picture.tcl $(VIEWS_LEF))
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_BUILD=$(TILE_BUILD) LAYOUT_PART_LEF=$(VIEWS_LEF) \
	  $(OPENROAD) -exit -no_splash $(TILE_FLOW)/picture.tcl > $(TILE_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 30 $(TILE_BUILD)/logs/picture.log; exit 1; }

.PHONY: views tile-floorplan tile-pins tile-power tile-spine tile-global tile-detail tile-picture tile-check \
        views-clean tile-clean

views: $(VIEWS_LEF) $(VIEWS_SLOW) $(VIEWS_FAST) $(VIEWS_TYPICAL)

tile-floorplan: $(TILE_BUILD)/1_floorplan.odb
tile-pins: $(TILE_BUILD)/2_pins.odb
tile-power: $(TILE_BUILD)/3_power.odb
tile-spine: $(TILE_BUILD)/4_spine.odb
tile-global: $(TILE_BUILD)/5_place.odb
tile-detail: $(TILE_BUILD)/6_detail.odb
tile-picture: $(TILE_BUILD)/placed.png

# The scan link rules read a stitched layout, the scan stage's unless
# another is named
TILE_STITCHED ?= $(TILE_BUILD)/7_scan.def

tile-check: $(TILE_BUILD)/6_detail.def $(TILE_STITCHED)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_tile_floorplan.py --def $(TILE_BUILD)/6_detail.def \
	  --settings $(TILE_FLOW)/settings.tcl --limits $(TILE_LIMITS) --partition-lef $(VIEWS_LEF) \
	  --stitched $(TILE_STITCHED)

views-clean:
	rm -rf $(VIEWS_BUILD)

tile-clean:
	rm -rf $(TILE_BUILD)

FORCE:
