# ============================================================================
# tile_route_eco.mk
# Drop-count ECO: patched copy, plan and layout stages
# ============================================================================

PYTHON       ?= python3
ECO_BUILD    := build/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := Makefile mk tools rtl tb model tests designs constraints

.PHONY: eco-src eco-bench eco-xcheck eco-force

eco-force:

# ============================================================================
# Patched copy
# ============================================================================

# The copy is assembled apart and synchronized by content, so that files
# whose content is unchanged keep their dates and later stages stay built.
eco-src: $(ECO_SRC)/.patched

# rtl.sha changes only with the copy's RTL, for the synthesis rule
$(ECO_SRC)/.patched $(ECO_BUILD)/rtl.sha &: eco-force
	@rm -rf $(ECO_BUILD)/stage
	@mkdir -p $(ECO_BUILD)/stage $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_BUILD)/stage/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_BUILD)/stage < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_BUILD)/stage -name '*.orig' -delete
	@rsync -rc --delete --exclude build --exclude .patched $(ECO_BUILD)/stage/ $(ECO_SRC)/
	@rm -rf $(ECO_BUILD)/stage
	@sha1sum $(ECO_PATCHES) | cmp -s - $(ECO_SRC)/.patched 2>/dev/null || sha1sum $(ECO_PATCHES) > $(ECO_SRC)/.patched
	@sha1sum $(ECO_SRC)/rtl/*.sv | cmp -s - $(ECO_BUILD)/rtl.sha 2>/dev/null || sha1sum $(ECO_SRC)/rtl/*.sv > $(ECO_BUILD)/rtl.sha

# The copy's bench and four-state run, in the copy's own build folder
eco-bench: eco-src
	$(MAKE) -C $(ECO_SRC) bench

eco-xcheck: eco-src
	$(MAKE) -C $(ECO_SRC) xcheck

# ============================================================================
# Plan
# ============================================================================

ECO_NETLIST  := $(ECO_BUILD)/synth/synth.v
ECO_START    := $(TILE_BUILD)/final.odb
ECO_START_V  := $(TILE_BUILD)/final.v
ECO_FLOW     := flow/eco
ECO_LIBERTY  := $(FLOW_HOME)/platforms/asap7/lib/NLDM

eco_sig = $(addprefix $(ECO_BUILD)/sig/,$(addsuffix .sha,$(1)))

$(ECO_BUILD)/sig/%.sha: % eco-force
	@mkdir -p $(@D)
	@sha1sum $* | cmp -s - $@ 2>/dev/null || sha1sum $* > $@

# Fan-in cones of the new and changed registers, from the patched copy's
# netlist into the routed tile's
$(ECO_BUILD)/plan.json $(ECO_BUILD)/plan.tcl &: $(call eco_sig,$(ECO_NETLIST) $(ECO_START_V) $(TILE_BUILD)/final.def \
                                                 scripts/eco_cones.py $(ECO_FLOW)/plan.py)
	@mkdir -p $(ECO_BUILD)/logs
	$(PYTHON) scripts/eco_cones.py --start $(ECO_START_V) --def $(TILE_BUILD)/final.def --new $(ECO_NETLIST) \
	  --libraries $(ECO_BUILD)/synth/libraries.txt --liberty '$(ECO_LIBERTY)/asap7sc7p5t_*_SS_*.lib*' \
	  --plan $(ECO_BUILD)/plan.json --self-test > $(ECO_BUILD)/logs/plan.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/logs/plan.log; exit 1; }
	@grep -v "^  u_" $(ECO_BUILD)/logs/plan.log | head -n 12
	$(PYTHON) $(ECO_FLOW)/plan.py $(ECO_BUILD)/plan.json --out $(ECO_BUILD)/plan.tcl

# The planner's own tests, each of which must reject a broken plan
eco-cones-test:
	$(PYTHON) tests/test_eco_cones.py

# The sign-off configuration's except list, from the patch stage's change
# list, and its writer's tests
ECO_CONFIG   := signoff/plb_tile_eco.toml

eco-except: $(ECO_BUILD)/1_patch.odb
	$(PYTHON) scripts/eco_except.py $(ECO_BUILD)/1_patch_changes.txt $(ECO_CONFIG)

eco-except-check: $(ECO_BUILD)/1_patch.odb
	$(PYTHON) scripts/eco_except.py $(ECO_BUILD)/1_patch_changes.txt $(ECO_CONFIG) --check

eco-except-test:
	$(PYTHON) tests/test_eco_except.py

# ============================================================================
# Layout stages
# ============================================================================

# The patch is made in one incremental routing session on the start. The
# tile's own stages then route it in detail, repair it and fill it, as they
# did release 1.1.
ECO_ENV      := $(TILE_ROUTE_ENV) LAYOUT_BUILD=$(ECO_BUILD)
ECO_COMMON   := $(TILE_ROUTE_COMMON) $(ECO_FLOW)/settings.tcl

$(ECO_BUILD)/1_patch.odb $(ECO_BUILD)/1_patch.def $(ECO_BUILD)/1_patch.rpt $(ECO_BUILD)/1_patch_start.txt &: \
    $(call eco_sig,$(ECO_START) $(ECO_BUILD)/plan.tcl $(TILE_SDC) $(ECO_COMMON) $(ECO_FLOW)/1_patch.tcl)
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco stage 1_patch"
	$(ECO_ENV) ECO_START=$(ECO_START) ECO_PLAN=$(ECO_BUILD)/plan.tcl $(PNR_RUN) $(ECO_FLOW)/1_patch.tcl \
	  > $(ECO_BUILD)/logs/1_patch.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/1_patch.log; exit 1; }

# The tile's detailed route reads its start under the name of the global
# route stage
$(ECO_BUILD)/9_groute.odb: $(ECO_BUILD)/1_patch.odb
	cp $< $@

# eco_tile_stage: stage name, its input database, outputs besides the database
define eco_tile_stage
$(ECO_BUILD)/$(1).odb $(ECO_BUILD)/$(1).def $(ECO_BUILD)/$(1).rpt $(3) &: \
    $(call eco_sig,$(ECO_BUILD)/$(2).odb $(TILE_SDC) $(ECO_COMMON) $(TILE_FLOW)/$(1).tcl)
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco stage $(1)"
	$(ECO_ENV) $(PNR_RUN) $(TILE_FLOW)/$(1).tcl > $(ECO_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call eco_tile_stage,10_droute,9_groute,$(ECO_BUILD)/10_droute.spef))

# The repair writes its database also under the name that the tile's final
# stage reads
$(ECO_BUILD)/2_repair.odb $(ECO_BUILD)/2_repair.rpt $(ECO_BUILD)/11_eco.odb &: \
    $(call eco_sig,$(ECO_BUILD)/10_droute.odb $(ECO_BUILD)/1_patch_start.txt $(TILE_SDC) $(ECO_COMMON) $(ECO_FLOW)/2_repair.tcl)
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco stage 2_repair"
	$(ECO_ENV) $(PNR_RUN) $(ECO_FLOW)/2_repair.tcl > $(ECO_BUILD)/logs/2_repair.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/logs/2_repair.log; exit 1; }

$(eval $(call eco_tile_stage,12_final,11_eco,$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef))

$(ECO_BUILD)/final.gds: $(call eco_sig,$(ECO_BUILD)/final.def $(PART_FINAL_GDS) $(VIEWS_LEF) \
                          $(TILE_FLOW)/gds_merge.py $(TILE_FLOW)/settings.tcl $(PART_FLOW)/settings.tcl)
	@mkdir -p $(ECO_BUILD)/logs
	FLOW_HOME=$(FLOW_HOME) $(TILE_GDS_PYTHON) $(TILE_FLOW)/gds_merge.py --settings $(TILE_FLOW)/settings.tcl \
	  --def $(ECO_BUILD)/final.def --block-lef $(VIEWS_LEF) --block-gds $(PART_FINAL_GDS) \
	  --block-settings $(PART_FLOW)/settings.tcl --out $@ \
	  > $(ECO_BUILD)/logs/gds_merge.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/logs/gds_merge.log; rm -f $@; exit 1; }
	@tail -n 3 $(ECO_BUILD)/logs/gds_merge.log

# Register arrivals under the two snapshot gates of the routed ECO, each
# within the target of its gate's mean
$(ECO_BUILD)/clock_gates_final.rpt: $(ECO_BUILD)/final.odb $(ECO_FLOW)/clock_gates.tcl $(ECO_COMMON)
	$(ECO_ENV) CLOCK_STAGE=final $(PNR_RUN) $(ECO_FLOW)/clock_gates.tcl > $(ECO_BUILD)/logs/clock_gates.log 2>&1 \
	  || { tail -n 12 $(ECO_BUILD)/logs/clock_gates.log; rm -f $@; exit 1; }

eco-clock: $(ECO_BUILD)/clock_gates_final.rpt
	@cat $<
	@grep -q "target .* met$$" $< || { echo "eco clock: FAIL: $< does not meet its target"; exit 1; }

# Picture of the spine with the new cells marked
$(ECO_BUILD)/spine.png: $(ECO_BUILD)/final.def $(ECO_BUILD)/1_patch_start.txt scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --def $(ECO_BUILD)/final.def --start $(ECO_BUILD)/1_patch_start.txt \
	  --changes $(ECO_BUILD)/1_patch_changes.txt --lef '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef' \
	  --block-lef $(VIEWS_LEF) --out $@

eco-picture: $(ECO_BUILD)/spine.png

.PHONY: eco-picture eco-clock eco-cones-test eco-except eco-except-check eco-except-test eco-synth eco-plan eco-patch eco-droute eco-repair eco-final eco-gds

eco-synth: $(ECO_NETLIST)
eco-plan: $(ECO_BUILD)/plan.tcl
eco-patch: $(ECO_BUILD)/1_patch.odb
eco-droute: $(ECO_BUILD)/10_droute.odb
eco-repair: $(ECO_BUILD)/2_repair.odb
eco-final: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds
