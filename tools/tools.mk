# Tool layer: the synthesis, layout, simulation and equivalence tools

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

THREADS ?= 6
export THREADS

# Synthesis and layout results follow the thread count, so both run at a
# fixed count whatever THREADS gives the checks
BUILD_THREADS := 8

# Run synthesis: $(call synth,TOP,FILE_LIST,SDC,OUT_DIR,BLACKBOXES,LIBERTY)
define synth
SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
SYNTH_BLACKBOXES='$(5)' SYNTH_LIBS='$(6)' SYNTH_THREADS='$(BUILD_THREADS)' \
$(SYNTH_TOOL) --run-record $(4)/synth.run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -40 $(4)/synth.log | cut -c1-300; exit 1; }
endef

# Run a layout stage: $(call pnr,SCRIPT,LOG,CHECKS)
define pnr
PNR_SCRIPT=$(1) PNR_CHECKS='$(3)' \
$(PNR_TOOL) --no-guess -no_init -no_splash -threads $(BUILD_THREADS) -exit tools/pnr_stage.tcl > $(2) 2>&1 \
  || { tail -40 $(2) | cut -c1-300; exit 1; }
endef

# Run an analysis script on one thread, letting the given messages pass:
# $(call pnr_analysis,SCRIPT,LOG,ALLOWED)
define pnr_analysis
PNR_SCRIPT=$(1) PNR_CHECKS='' \
$(PNR_TOOL) --no-guess $(addprefix --allow ,$(3)) -no_init -no_splash -threads 1 -exit tools/pnr_stage.tcl > $(2) 2>&1 \
  || { tail -40 $(2) | cut -c1-300; exit 1; }
endef

# The tile's monitor is a black box whose Liberty states no power, which the
# power report warns of
PEAK_POWER_ALLOWED := STA-9720

# Prove a layout netlist equal to the RTL with scan held off:
# $(call equiv,TOP,FILE_LIST,NETLIST,STAGES,OUT_DIR,LIBERTY,BLACKBOXES,CLOCKS)
define equiv
EQUIV_TOP='$(1)' EQUIV_FILES='$(2)' EQUIV_NETLIST='$(3)' EQUIV_STAGES='$(4)' EQUIV_OUT='$(5)' \
EQUIV_LIBS='$(6)' EQUIV_BLACKBOXES='$(7)' EQUIV_CLOCKS='$(8)' EQUIV_SCAN_OUT=scan_out \
tools/equiv.sh
endef

# Simulator command lines for the bench scripts
export BENCH_SIM := $(SIM_TOOL) sim --threads $(THREADS)
export BENCH_SIM_RANDOM := --two-state=random:1 --two-state-module qdec_top
export SIM_RUN := tools/sim_run.sh

# Stop when a tool is missing
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

# Print the versions of the tools
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version
