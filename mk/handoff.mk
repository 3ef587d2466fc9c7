# ============================================================================
# handoff.mk
# Hand-off views and files of both levels
# ============================================================================

# The Makefile takes this file in name order, ahead of the partition and tile
# fragments, so every path that a rule names is set here.
HANDOFF_DIR         := build/handoff
TILE_VIEWS_WORK     := build/tile_views
TILE_VIEWS_FLOW     := flow/handoff
TILE_VIEWS_SOURCE   ?= build/tile/final.odb
TILE_VIEWS_SPEF     ?= build/tile/final.spef
TILE_VIEWS_SDC      ?= constraints/plb_tile.sdc
TILE_VIEWS_PART_DIR ?= build/views
TILE_VIEWS_PART_LEF := $(TILE_VIEWS_PART_DIR)/plb_part.lef
TILE_VIEWS_LEF      := $(HANDOFF_DIR)/plb_tile.lef
TILE_VIEWS_CORNERS  := ss tt ff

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
    plb_part.gds=build/part/final.gds \
    plb_part.lef=$(TILE_VIEWS_PART_LEF) \
    $(foreach corner,$(TILE_VIEWS_CORNERS),plb_part_$(corner).lib=$(TILE_VIEWS_PART_DIR)/plb_part_$(corner).lib) \
    plb_part.v=build/part/final.v \
    plb_part.spef=build/part/final.spef \
    plb_part.sdc=constraints/plb_part.sdc \
    plb_tile.gds=build/tile/final.gds \
    plb_tile.v=build/tile/final.v \
    plb_tile.spef=$(TILE_VIEWS_SPEF) \
    plb_tile.sdc=$(TILE_VIEWS_SDC)

handoff_name         = $(firstword $(subst =, ,$(1)))
handoff_source       = $(lastword $(subst =, ,$(1)))
HANDOFF_COPY_FILES  := $(foreach copy,$(HANDOFF_COPIES),$(call handoff_name,$(copy)))

$(foreach copy,$(HANDOFF_COPIES),$(eval $(HANDOFF_DIR)/$(call handoff_name,$(copy)): $(call handoff_source,$(copy))))

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPY_FILES)):
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Hand-off set
# ============================================================================

# The list holds every file with its checksum and where it came from, and
# the revision of the checkout that wrote it.
HANDOFF_LINE        := printf '%-18s %-40s %s\n'

.PHONY: handoff handoff-clean handoff-force

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPY_FILES) $(TILE_VIEWS_FILES))
	@{ echo "revision $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	  $(HANDOFF_LINE) file sha1 source; \
	  $(foreach copy,$(HANDOFF_COPIES),\
	    $(HANDOFF_LINE) $(call handoff_name,$(copy)) \
	      $$(sha1sum < $(HANDOFF_DIR)/$(call handoff_name,$(copy)) | cut -c1-40) $(call handoff_source,$(copy));) \
	  $(HANDOFF_LINE) plb_tile.lef $$(sha1sum < $(TILE_VIEWS_LEF) | cut -c1-40) "$(TILE_VIEWS_SOURCE)"; \
	  $(foreach corner,$(TILE_VIEWS_CORNERS),\
	    $(HANDOFF_LINE) plb_tile_$(corner).lib \
	      $$(sha1sum < $(HANDOFF_DIR)/plb_tile_$(corner).lib | cut -c1-40) \
	      "$(TILE_VIEWS_SOURCE) with $(TILE_VIEWS_PART_DIR)/plb_part_$(corner).lib";) \
	} > $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(TILE_VIEWS_WORK)
