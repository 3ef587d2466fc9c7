# ============================================================================
# part_route.mk
# Partition stages from clock tree to the final GDS
# ============================================================================

PART_GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CLOCK_STAGE     ?= 12_final

# ============================================================================
# Stages
# ============================================================================

$(eval $(call part_stage,8_cts,$(PART_BUILD)/8_cts.rpt,$(PART_BUILD)/7_detail.def $(PART_SDC)))
$(eval $(call part_stage,9_groute,$(PART_BUILD)/9_groute.rpt,$(PART_BUILD)/8_cts.def $(PART_SDC)))
$(eval $(call part_stage,10_droute,$(PART_BUILD)/10_droute.rpt,$(PART_BUILD)/9_groute.def $(PART_SDC)))
$(eval $(call part_stage,11_eco,$(PART_BUILD)/11_eco.rpt,$(PART_BUILD)/10_droute.def $(PART_SDC)))
$(eval $(call part_stage,12_final,$(PART_BUILD)/12_final.rpt $(PART_BUILD)/final.odb $(PART_BUILD)/final.def \
  $(PART_BUILD)/final.v $(PART_BUILD)/final.spef,$(PART_BUILD)/11_eco.def $(PART_SDC)))

# ============================================================================
# GDS and clock report
# ============================================================================

# Cell layouts come from the platform at run time
$(PART_BUILD)/final.gds: $(call part_sig,$(PART_BUILD)/final.def $(PART_FLOW)/gds_merge.py $(PART_COMMON))
	@mkdir -p $(PART_BUILD)/logs
	FLOW_HOME=$(FLOW_HOME) $(PART_GDS_PYTHON) $(PART_FLOW)/gds_merge.py --settings $(PART_FLOW)/settings.tcl \
	  --def $(PART_BUILD)/final.def --out $@ > $(PART_BUILD)/logs/gds_merge.log 2>&1 \
	  || { tail -n 20 $(PART_BUILD)/logs/gds_merge.log; rm -f $@; exit 1; }
	@tail -n 3 $(PART_BUILD)/logs/gds_merge.log

# Skew and insertion of any stage from the tree on
$(PART_BUILD)/clock_$(CLOCK_STAGE).rpt: $(call part_sig,$(PART_BUILD)/$(CLOCK_STAGE).def $(PART_FLOW)/clock_report.tcl $(PART_COMMON) $(PART_SDC))
	@mkdir -p $(PART_BUILD)/logs
	CLOCK_STAGE=$(CLOCK_STAGE) $(PART_ENV) $(PNR_RUN) $(PART_FLOW)/clock_report.tcl \
	  > $(PART_BUILD)/logs/clock_$(CLOCK_STAGE).log 2>&1 \
	  || { tail -n 30 $(PART_BUILD)/logs/clock_$(CLOCK_STAGE).log; exit 1; }

.PHONY: part-cts part-groute part-droute part-eco part-final part-gds part-clock

part-cts: $(PART_BUILD)/8_cts.odb
part-groute: $(PART_BUILD)/9_groute.odb
part-droute: $(PART_BUILD)/10_droute.odb
part-eco: $(PART_BUILD)/11_eco.odb
part-final: $(PART_BUILD)/12_final.odb
part-gds: $(PART_BUILD)/final.gds
part-clock: $(PART_BUILD)/clock_$(CLOCK_STAGE).rpt

# Picture of the routed partition, as the README shows it
$(PART_BUILD)/final.png: $(PART_BUILD)/final.def $(PART_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_BUILD=$(PART_BUILD) PICTURE_STAGE=final PICTURE_RESOLUTION=0.2 $(OPENROAD) -exit -no_splash \
	  $(PART_FLOW)/picture.tcl > $(PART_BUILD)/logs/final_picture.log 2>&1

.PHONY: part-final-picture
part-final-picture: $(PART_BUILD)/final.png
