# =============================================================================
# tools.mk
# Tool command lines and the synthesis rules
# =============================================================================

FLOW_HOME     ?= /opt/orfs/flow
BUILD_DIR     ?= build
SYNTH_DIR     ?= $(BUILD_DIR)/synth
EQUIV_DIR     ?= $(BUILD_DIR)/equiv

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8
SIM_THREADS   ?= 4
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 3600

RTL_PACKAGE   := rtl/plb_pkg.sv
RTL_FILES      = $(wildcard rtl/*.sv)
RTL_SOURCES    = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(RTL_FILES))

# =============================================================================
# Synthesis
# =============================================================================

SYNTH         = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_LINT    = $(SYNTH) lint --rules chip
SYNTH_REF     = $(SYNTH) ref

# $(call SYNTH_RUN,TOP,SDC,FOLDER,MORE WORDS)
# The log of a failed run is cut to its end on the terminal.
SYNTH_RUN     = FLOW_HOME=$(FLOW_HOME) $(SYNTH) --run-record $(3)/run.json \
                  $(SYNTH_SCRIPT) top=$(1) sdc=$(2) out=$(3) threads=$(SYNTH_THREADS) $(4) \
                  > $(3)/synth.log 2>&1 || { tail -n 30 $(3)/synth.log; exit 1; }

# A partition Liberty from layout, once there is one; else its ports get the
# default share of the period.
PART_LIB      ?=

# =============================================================================
# Place and route
# =============================================================================

PNR           = laypnr
PNR_OPTIONS   = tools/layout_options.tcl
# Each rule keeps the log from standard output. The layout stages read the
# router's own options from the file that LAYOUT_TOOL_OPTIONS names.
PNR_RUN       = LAYOUT_TOOL_OPTIONS=$(PNR_OPTIONS) $(PNR) -exit -no_splash -threads $(PNR_THREADS)

# =============================================================================
# Simulation
# =============================================================================

SIM           = poppy
SIM_RUN       = $(SIM) sim --threads $(SIM_THREADS)
SIM_VERILATE  = $(SIM) verilate -j $(SIM_THREADS)

# =============================================================================
# Equivalence
# =============================================================================

EQUIV         = eqcheck --config
EQUIV_JOB     = tools/eqcheck/job.yaml.in
EQUIV_DROP    = python3 tools/drop_ports.py

# $(call EQUIV_JOB_WRITE,TOP,LIBRARY LIST,CLOCKS,JOB FILE)
EQUIV_JOB_WRITE = sed -e "s|@TOP@|$(1)|" \
                      -e "s|@LIBS@|$$(sed "s/.*/'&'/" $(2) | paste -sd, - | sed 's/,/, /g')|" \
                      -e "s|@CLOCKS@|$(3)|" \
                      -e "s|@THREADS@|$(EQUIV_THREADS)|" \
                      -e "s|@WALL@|$(EQUIV_WALL_S)|" \
                      $(EQUIV_JOB) > $(4)

# =============================================================================
# Rules
# =============================================================================

.PHONY: synth-part synth-tile equiv-part

synth-part: $(SYNTH_DIR)/plb_part/synth.v

synth-tile: $(SYNTH_DIR)/plb_tile/synth.v

$(SYNTH_DIR)/plb_part/synth.v: $(RTL_FILES) constraints/plb_part.sdc $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	$(call SYNTH_RUN,plb_part,constraints/plb_part.sdc,$(@D))

$(SYNTH_DIR)/plb_tile/synth.v: $(RTL_FILES) constraints/plb_tile.sdc $(SYNTH_SCRIPT) $(PART_LIB)
	mkdir -p $(@D)
	$(call SYNTH_RUN,plb_tile,constraints/plb_tile.sdc,$(@D),blackbox=plb_part $(if $(PART_LIB),box_lib=$(PART_LIB)))

# Partition netlist against the RTL
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with the inputs in in/.
EQUIV_PART_NETLIST ?= $(SYNTH_DIR)/plb_part/synth.v
EQUIV_PART_STAGES  ?= $(SYNTH_DIR)/plb_part/stages
EQUIV_PART_LIBS    ?= $(SYNTH_DIR)/plb_part/libraries.txt
EQUIV_PART_DIR      = $(EQUIV_DIR)/plb_part

equiv-part: $(EQUIV_PART_NETLIST)
	rm -rf $(EQUIV_PART_DIR)
	mkdir -p $(EQUIV_PART_DIR)/in
	$(SYNTH_REF) --top plb_part $$(sed 's/^/--lib /' $(EQUIV_PART_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_PART_DIR)/in/ref.found -o $(EQUIV_PART_DIR)/in/ref.v $(RTL_SOURCES) \
	  > $(EQUIV_PART_DIR)/ref.log 2>&1
	$(EQUIV_DROP) $(EQUIV_PART_NETLIST) plb_part scan_out -o $(EQUIV_PART_DIR)/in/net.v
	cp -r $(EQUIV_PART_STAGES) $(EQUIV_PART_DIR)/in/stages
	$(call EQUIV_JOB_WRITE,plb_part,$(EQUIV_PART_LIBS),'clk',$(EQUIV_PART_DIR)/job.yaml)
	cd $$(realpath $(EQUIV_PART_DIR)) && start=$$(date +%s) && { \
	  $(EQUIV) job.yaml > run.log 2>&1; status=$$?; \
	  grep -h Verdict run.log; echo "exit $$status after $$(( $$(date +%s) - start )) s" | tee -a run.log; \
	  exit $$status; }
