# ============================================================================
# tile_route.mk
# Tile stages from scan to the final GDS
# ============================================================================

TILE_GDS_PYTHON   ?= $(or $(PYTHON_EXE),python3)
TILE_CLOCK_STAGE  ?= 12_final
PART_FINAL_GDS    ?= build/part/final.gds

# ============================================================================
# Stages
# ============================================================================

# The stages from the tree on repair setup at SS and hold at FF, so they
# also read the fast view of the partition.
# They also hold each partition pin to its budget window, from the
# partition's constraints and the mean register latency beside each view.
TILE_ROUTE_COMMON := $(TILE_COMMON) $(VIEWS_FAST) $(VIEWS_SDC) $(VIEWS_BUILD)/plb_part_ss.latency \
                     $(VIEWS_BUILD)/plb_part_ff.latency
TILE_ROUTE_ENV    := $(TILE_ENV) LAYOUT_PART_CORNER_LIBS="ss $(VIEWS_SLOW) ff $(VIEWS_FAST)"

# tile_route_stage: stage name, outputs besides the database, inputs besides
# the settings, the views and the stage script
define tile_route_stage
$(TILE_BUILD)/$(1).odb $(TILE_BUILD)/$(1).def $(2) &: $(call tile_sig,$(3) $(TILE_ROUTE_COMMON) $(TILE_FLOW)/$(1).tcl)
	@mkdir -p $(TILE_BUILD)/logs
	@echo "tile stage $(1)"
	@start=$$$$(date +%s); \
	$(TILE_ROUTE_ENV) $(PNR_RUN) $(TILE_FLOW)/$(1).tcl > $(TILE_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(TILE_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(TILE_BUILD)/logs/runtimes.txt
endef

$(eval $(call tile_route_stage,7_scan,$(TILE_BUILD)/7_scan.rpt,$(TILE_BUILD)/6_detail.def $(TILE_SDC)))
$(eval $(call tile_route_stage,8_cts,$(TILE_BUILD)/8_cts.rpt,$(TILE_BUILD)/7_scan.def $(TILE_SDC)))
$(eval $(call tile_route_stage,9_groute,$(TILE_BUILD)/9_groute.rpt,$(TILE_BUILD)/8_cts.def $(TILE_SDC)))
$(eval $(call tile_route_stage,10_droute,$(TILE_BUILD)/10_droute.rpt,$(TILE_BUILD)/9_groute.def $(TILE_SDC)))
$(eval $(call tile_route_stage,11_clock,$(TILE_BUILD)/11_clock.rpt,$(TILE_BUILD)/10_droute.def $(TILE_SDC)))
$(eval $(call tile_route_stage,11_eco,$(TILE_BUILD)/11_eco.rpt,$(TILE_BUILD)/11_clock.def $(TILE_SDC)))
$(eval $(call tile_route_stage,12_final,$(TILE_BUILD)/12_final.rpt $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def \
  $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef,$(TILE_BUILD)/11_eco.def $(TILE_SDC)))

# ============================================================================
# GDS and clock report
# ============================================================================

# Cell layouts come from the platform at run time, the partition's from its
# own final GDS
$(TILE_BUILD)/final.gds: $(call tile_sig,$(TILE_BUILD)/final.def $(PART_FINAL_GDS) $(VIEWS_LEF) \
                           $(TILE_FLOW)/gds_merge.py $(TILE_FLOW)/settings.tcl $(PART_FLOW)/settings.tcl)
	@mkdir -p $(TILE_BUILD)/logs
	FLOW_HOME=$(FLOW_HOME) $(TILE_GDS_PYTHON) $(TILE_FLOW)/gds_merge.py --settings $(TILE_FLOW)/settings.tcl \
	  --def $(TILE_BUILD)/final.def --block-lef $(VIEWS_LEF) --block-gds $(PART_FINAL_GDS) \
	  --block-settings $(PART_FLOW)/settings.tcl --out $@ \
	  > $(TILE_BUILD)/logs/gds_merge.log 2>&1 \
	  || { tail -n 20 $(TILE_BUILD)/logs/gds_merge.log; rm -f $@; exit 1; }
	@tail -n 3 $(TILE_BUILD)/logs/gds_merge.log

# Skew and insertion of any stage from the tree on
$(TILE_BUILD)/clock_$(TILE_CLOCK_STAGE).rpt: $(call tile_sig,$(TILE_BUILD)/$(TILE_CLOCK_STAGE).def \
                                              $(TILE_FLOW)/clock_report.tcl $(TILE_ROUTE_COMMON) $(TILE_SDC))
	@mkdir -p $(TILE_BUILD)/logs
	CLOCK_STAGE=$(TILE_CLOCK_STAGE) $(TILE_ROUTE_ENV) $(PNR_RUN) $(TILE_FLOW)/clock_report.tcl \
	  > $(TILE_BUILD)/logs/clock_$(TILE_CLOCK_STAGE).log 2>&1 \
	  || { tail -n 30 $(TILE_BUILD)/logs/clock_$(TILE_CLOCK_STAGE).log; exit 1; }

.PHONY: tile-scan tile-cts tile-groute tile-droute tile-trim tile-eco tile-final tile-gds tile-clock

tile-scan: $(TILE_BUILD)/7_scan.odb
tile-cts: $(TILE_BUILD)/8_cts.odb
tile-groute: $(TILE_BUILD)/9_groute.odb
tile-droute: $(TILE_BUILD)/10_droute.odb
tile-trim: $(TILE_BUILD)/11_clock.odb
tile-eco: $(TILE_BUILD)/11_eco.odb
tile-final: $(TILE_BUILD)/12_final.odb
tile-gds: $(TILE_BUILD)/final.gds
tile-clock: $(TILE_BUILD)/clock_$(TILE_CLOCK_STAGE).rpt

# Picture of the routed tile, as the README shows it
$(TILE_BUILD)/final.png: $(TILE_BUILD)/final.def $(TILE_FLOW)/picture.tcl $(VIEWS_LEF)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_BUILD=$(TILE_BUILD) LAYOUT_PART_LEF=$(VIEWS_LEF) PICTURE_STAGE=final PICTURE_RESOLUTION=0.3 \
	  $(OPENROAD) -exit -no_splash $(TILE_FLOW)/picture.tcl > $(TILE_BUILD)/logs/final_picture.log 2>&1

.PHONY: tile-final-picture
tile-final-picture: $(TILE_BUILD)/final.png

# Picture of the spine with the near-pin registers and window hold cells
$(TILE_BUILD)/spine.png: $(TILE_BUILD)/final.def $(TILE_BUILD)/4_spine.rpt scripts/spine_picture.py $(VIEWS_LEF)
	$(PYTHON) scripts/spine_picture.py --def $(TILE_BUILD)/final.def --spine-report $(TILE_BUILD)/4_spine.rpt \
	  --lef '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef' --block-lef $(VIEWS_LEF) --out $@

.PHONY: tile-spine-picture
tile-spine-picture: $(TILE_BUILD)/spine.png
