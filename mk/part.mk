# ============================================================================
# part.mk
# Partition layout stages from netlist to detailed placement
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PART_BUILD   ?= $(or $(BUILD_DIR),build)/part
PART_NETLIST ?= $(or $(SYNTH_DIR),build/synth)/plb_part/synth.v
PART_SDC     ?= constraints/plb_part.sdc
PART_FLOW    := flow/part
PART_LIMITS  := signoff/plb_part.limits.toml
PYTHON       ?= python3
OPENROAD     ?= openroad

PART_COMMON  := $(PART_FLOW)/settings.tcl flow/common/libraries.tcl $(PNR_OPTIONS)
PART_ENV     := FLOW_HOME=$(FLOW_HOME) LAYOUT_BUILD=$(PART_BUILD) LAYOUT_NETLIST=$(PART_NETLIST) LAYOUT_SDC=$(PART_SDC)

# ============================================================================
# Content signatures
# ============================================================================

# A stage depends on the signatures of its inputs, which change only with
# their content, so a stage reruns when what it reads is different.
part_sig = $(addprefix $(PART_BUILD)/sig/,$(addsuffix .sha,$(1)))

$(PART_BUILD)/sig/%.sha: % part-force
	@mkdir -p $(@D)
	@sha1sum $* | cmp -s - $@ 2>/dev/null || sha1sum $* > $@

part-force:

# ============================================================================
# Stages
# ============================================================================

# part_stage: stage name, outputs besides the database, inputs besides the
# settings and the stage script
define part_stage
$(PART_BUILD)/$(1).odb $(PART_BUILD)/$(1).def $(2) &: $(call part_sig,$(3) $(PART_COMMON) $(PART_FLOW)/$(1).tcl)
	@mkdir -p $(PART_BUILD)/logs
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); \
	$(PART_ENV) $$(PNR_RUN) $(PART_FLOW)/$(1).tcl > $(PART_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(PART_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(PART_BUILD)/logs/runtimes.txt
endef

$(eval $(call part_stage,1_floorplan,$(PART_BUILD)/1_floorplan.rpt,$(PART_NETLIST) $(PART_FLOW)/floorplan.py flow/common/tcl_settings.py))
$(eval $(call part_stage,2_pins,$(PART_BUILD)/pin_order.csv,$(PART_BUILD)/1_floorplan.def $(PART_FLOW)/pins.py flow/common/tcl_settings.py))
$(eval $(call part_stage,3_power,,$(PART_BUILD)/2_pins.def))
$(eval $(call part_stage,4_scan,,$(PART_BUILD)/3_power.def))
$(eval $(call part_stage,5_place,$(PART_BUILD)/5_place.rpt,$(PART_BUILD)/4_scan.def $(PART_SDC)))
$(eval $(call part_stage,6_stitch,$(PART_BUILD)/6_stitch.rpt,$(PART_BUILD)/5_place.def $(PART_SDC)))
$(eval $(call part_stage,7_detail,$(PART_BUILD)/7_detail.rpt,$(PART_BUILD)/6_stitch.def $(PART_SDC)))

# ============================================================================
# Picture and floorplan check
# ============================================================================

$(PART_BUILD)/placed.png: $(call part_sig,$(PART_BUILD)/7_detail.def $(PART_FLOW)/picture.tcl)
	QT_QPA_PLATFORM=offscreen $(PART_ENV) $(OPENROAD) -exit -no_splash $(PART_FLOW)/picture.tcl \
	  > $(PART_BUILD)/logs/picture.log 2>&1

.PHONY: part-floorplan part-pins part-power part-scan part-global part-stitch part-detail part-picture part-check part-clean

part-floorplan: $(PART_BUILD)/1_floorplan.odb
part-pins: $(PART_BUILD)/2_pins.odb
part-power: $(PART_BUILD)/3_power.odb
part-scan: $(PART_BUILD)/4_scan.odb
part-global: $(PART_BUILD)/5_place.odb
part-stitch: $(PART_BUILD)/6_stitch.odb
part-detail: $(PART_BUILD)/7_detail.odb
part-picture: $(PART_BUILD)/placed.png

part-check: $(PART_BUILD)/7_detail.def
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_floorplan.py --def $(PART_BUILD)/7_detail.def \
	  --settings $(PART_FLOW)/settings.tcl --limits $(PART_LIMITS) --pin-order $(PART_FLOW)/pin_order.csv

part-clean:
	rm -rf $(PART_BUILD)
