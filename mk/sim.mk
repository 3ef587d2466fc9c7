# ============================================================================
# sim.mk
# Testbench runs in Verilator and in the four-state simulator
# ============================================================================

BUILD_DIR   ?= build
PYTHON      ?= python3
TB_DIR      := $(BUILD_DIR)/tb
TB_DESIGN   := designs/plb_tile.json
TB_TOP      := plb_tile_tb
TB_JOBS     ?= 4
TB_PERIOD   := +period_ns=0.937

# Sources and runs, as the design description lists them
tb_field     = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(TB_DESIGN)")); print(" ".join($(1)))')
TB_RTL      := $(call tb_field,design["files"])
TB_BENCH    := $(call tb_field,design["bench"]["files"])
TB_MODELS   := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv \
               tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv
TB_SOURCES  := $(TB_RTL) $(TB_MODELS) $(TB_BENCH)
TB_CASES    := $(wildcard tests/cases/*/*.hex)

# Options that Verilator and the four-state simulator share
TB_SIM_ARGS := -f $(TB_DIR)/files.f --top $(TB_TOP) --timescale 1ns/1ps

.PHONY: bench bench-4state xcheck

$(TB_DIR)/files.f: $(TB_DESIGN) mk/sim.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(TB_SOURCES) > $@

$(TB_DIR)/runs.txt: $(TB_DESIGN)
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(TB_DESIGN)"))["bench"]["plusargs"]))' > $@

# ============================================================================
# Verilator
# ============================================================================

$(TB_DIR)/obj/bench: $(TB_DIR)/files.f $(TB_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -j $(TB_JOBS) $(TB_SIM_ARGS) -Mdir $(TB_DIR)/obj -o bench \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > $(TB_DIR)/build.log 2>&1 || { tail -n 30 $(TB_DIR)/build.log; exit 1; }

# Each run writes build/tb/run.NAME.log and passes on a last line BENCH PASS
bench: $(TB_DIR)/obj/bench $(TB_DIR)/runs.txt $(TB_CASES)
	@tr '\n' '\0' < $(TB_DIR)/runs.txt | xargs -0 -P $(TB_JOBS) -I RUN sh -c \
	  'name=$$(echo "RUN" | sed "s/^+//; s/ +/,/g"); \
	   start=$$(date +%s%N); \
	   $(TB_DIR)/obj/bench RUN $(TB_PERIOD) > $(TB_DIR)/run.$$name.log 2>&1; \
	   milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	   verdict=$$(grep -v -e "^- " -e "^FIGURE " -e "^ *$$" $(TB_DIR)/run.$$name.log | tail -n 1); \
	   if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $(TB_DIR)/run.$$name.log; \
	   then echo "PASS $$name ($$milliseconds ms)"; else echo "FAIL $$name ($$milliseconds ms): $$verdict"; fi' \
	  | tee $(TB_DIR)/summary.txt
	@grep -h "^FIGURE" $(TB_DIR)/run.test=workload.log || true
	@echo "$$(grep -c ^PASS $(TB_DIR)/summary.txt) passed, $$(grep -c ^FAIL $(TB_DIR)/summary.txt) failed"
	@! grep -q ^FAIL $(TB_DIR)/summary.txt

# ============================================================================
# Four-state simulator
# ============================================================================

# One run at a time, since each already takes the simulator's threads
bench-4state: $(TB_DIR)/files.f $(TB_DIR)/runs.txt $(TB_SOURCES) $(TB_CASES)
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(TB_DIR)/four-state
	@tr '\n' '\0' < $(TB_DIR)/runs.txt | xargs -0 -P 1 -I RUN sh -c \
	  'name=$$(echo "RUN" | sed "s/^+//; s/ +/,/g"); \
	   log=$(TB_DIR)/four-state/run.$$name.log; \
	   $(SIM_RUN) $(TB_SIM_ARGS) RUN $(TB_PERIOD) > $$log 2>&1; status=$$?; \
	   if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; \
	   then echo "PASS $$name"; else echo "FAIL $$name (exit $$status)"; fi' \
	  | tee $(TB_DIR)/four-state/summary.txt
	@echo "$$(grep -c ^PASS $(TB_DIR)/four-state/summary.txt) passed, $$(grep -c ^FAIL $(TB_DIR)/four-state/summary.txt) failed"
	@! grep -q ^FAIL $(TB_DIR)/four-state/summary.txt

# A short four-state run: the bench fails on any unknown control output
# once the resets have acted, and the simulator on a failed assertion
xcheck: $(TB_DIR)/files.f $(TB_SOURCES) $(TB_CASES)
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(TB_DIR)/four-state
	@$(SIM_RUN) $(TB_SIM_ARGS) +test=xcheck $(TB_PERIOD) > $(TB_DIR)/four-state/xcheck.log 2>&1; \
	  status=$$?; \
	  grep -h -e "^ERROR" -e "^BENCH" $(TB_DIR)/four-state/xcheck.log | head -n 20; \
	  [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(TB_DIR)/four-state/xcheck.log && ! grep -q "BENCH FAIL" $(TB_DIR)/four-state/xcheck.log
