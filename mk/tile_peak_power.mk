# Tile power at the requirements' peak activity

# The root Makefile sets these after its includes, to the same values
BUILD ?= build
PYTHON ?= /usr/bin/python3

PEAK := $(BUILD)/peak
PEAK_SIGNOFF ?= $(BUILD)/signoff/qdec_tile
PEAK_LOG := $(PEAK)/peak_power.log
PROBE_INPUTS := $(wildcard rtl/*/*.sv tb/*.sv tb/*.f tb/models/*.sv tb/probe/*)

.PHONY: tile-peak-power
tile-peak-power: $(PEAK_LOG)

# Measure the iterations of the workload with the activity probe
$(PEAK)/probe/probe.log: $(PROBE_INPUTS)
	mkdir -p $(@D)
	PROBE_OUT=$(@D) tb/probe/run_activity_probe.sh > $(@D)/summary.txt
	cat $(@D)/summary.txt

# Raise the sign-off annotation to one change of every element per iteration
$(PEAK)/activity.tcl: $(PEAK)/probe/probe.log $(PEAK_SIGNOFF)/activity/activity.tcl $(BUILD)/tile/final.v \
    scripts/tile_peak_activity.py
	$(PYTHON) scripts/tile_peak_activity.py --activity $(PEAK_SIGNOFF)/activity/activity.tcl \
	  --netlist $(BUILD)/tile/final.v $(addprefix --liberty ,$(FLOW_LIBS_TT)) --probe-log $< --out $@

# Analyse the routed tile at TT with the sign-off run's parasitics and port loads
$(PEAK_LOG): $(PEAK)/activity.tcl flow/tile/peak_power.tcl $(BUILD)/tile/final.odb \
    $(PEAK_SIGNOFF)/parasitics/TT.spef $(PEAK_SIGNOFF)/power/ports.sdc
	PEAK_LIBS='$(FLOW_LIBS_TT)' PEAK_ODB=$(BUILD)/tile/final.odb PEAK_SPEF=$(PEAK_SIGNOFF)/parasitics/TT.spef \
	  PEAK_PORTS_SDC=$(PEAK_SIGNOFF)/power/ports.sdc PEAK_ACTIVITY=$< \
	  $(call pnr_analysis,flow/tile/peak_power.tcl,$@.run,$(PEAK_POWER_ALLOWED))
	mv $@.run $@
	grep '^PEAK\|^Total' $@
