# QDEC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

BUILD := build
KIT := $(FLOW_HOME)/platforms/asap7
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff

.PHONY: all kit synth floorplan global place equiv early early-tile early-top check-floorplan test function ci \
  tools-check clean FORCE
all: place

# Refresh a stamp only when the hash of its prerequisites changes, so that
# the stage behind it reruns on new content and not on new dates.
define stamp
mkdir -p $(@D)
sha256sum $(filter-out FORCE,$^) > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Kit

KIT_GROUPS := AO INVBUF OA SEQ SIMPLE
KIT_SOURCES := $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF,$(foreach group,$(KIT_GROUPS), \
  $(firstword $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_2*.lib*)))))
KIT_LIBS := $(patsubst %.gz,%,$(addprefix $(BUILD)/kit/,$(notdir $(KIT_SOURCES))))
kit_corner = $(foreach vt,LVT SLVT,$(foreach lib,$(KIT_LIBS),$(if $(findstring _$(vt)_$(1)_,$(lib)),$(lib))))
LIBS_SS := $(call kit_corner,SS)
SRAM_LIBS_SS := $(addprefix $(KIT)/lib/NLDM/,fakeram_256x64.lib fakeram7_128x64.lib fakeram_256x128.lib)

kit: $(KIT_LIBS)

$(BUILD)/kit/%.lib: $(KIT)/lib/NLDM/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< > $@

$(BUILD)/kit/%.lib: $(KIT)/lib/NLDM/%.lib
	mkdir -p $(@D)
	cp $< $@

# Tile

TILE := $(BUILD)/tile
rtl_of = $(shell grep -v '^\s*//' $(1) | grep -v '^\s*$$')
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_FILES := $(TILE)/files.f
TILE_RTL := $(call design_files,designs/qdec_tile.json)
TILE_SDC := constraints/qdec_tile.func.sdc constraints/qdec_tile.shift.sdc constraints/qdec_tile.common.sdc
TILE_LIBS_SS := $(LIBS_SS) views/tile_monitor_slow.lib
MONITOR_VIEWS := views/tile_monitor.lef views/tile_monitor_slow.lib views/tile_monitor_typical.lib views/tile_monitor_fast.lib
export FLOW_LIBS_SS := $(TILE_LIBS_SS)
export FLOW_LEFS := views/tile_monitor.lef

synth: $(TILE)/synth/qdec_tile.v
floorplan: $(TILE)/floorplan.odb
global: $(TILE)/global.odb
place: $(TILE)/place.odb $(TILE)/place.png

# Take the tile's sources from its design description
$(TILE_FILES): designs/qdec_tile.json
	mkdir -p $(@D)
	printf '%s\n' $(TILE_RTL) > $@

# Synthesis
$(TILE)/synth.inputs: $(TILE_FILES) $(TILE_RTL) tools/synth.tcl $(TILE_SDC) $(TILE_LIBS_SS) FORCE
	$(stamp)

$(TILE)/synth/qdec_tile.v: $(TILE)/synth.inputs
	mkdir -p $(@D)
	@echo "tile: synthesis"
	$(call synth,qdec_tile,$(TILE_FILES),constraints/qdec_tile.func.sdc,$(@D),tile_monitor,$(TILE_LIBS_SS))

# Floorplan: die, monitor, taps, power grid, pins and scan flops
$(TILE)/floorplan.inputs: $(TILE)/synth/qdec_tile.v tools/pnr_stage.tcl flow/common/kit.tcl flow/common/scan_swap.tcl \
    flow/tile/settings.tcl flow/tile/floorplan.tcl flow/tile/monitor.tcl flow/tile/pins.tcl flow/tile/pdn.tcl \
    rtl/common/qdec_pkg.sv rtl/common/qdec_graph_pkg.sv $(TILE_SDC) $(MONITOR_VIEWS) FORCE
	$(stamp)

$(TILE)/floorplan.odb: $(TILE)/floorplan.inputs
	@echo "tile: floorplan"
	$(call pnr,flow/tile/floorplan.tcl,$(TILE)/floorplan.log,power_grid)

# Global placement and scan stitching
$(TILE)/global.inputs: $(TILE)/floorplan.odb flow/common/scan_stitch.tcl flow/tile/global.tcl FORCE
	$(stamp)

$(TILE)/global.odb: $(TILE)/global.inputs
	@echo "tile: global placement"
	$(call pnr,flow/tile/global.tcl,$(TILE)/global.log,timed)

# Repair and detailed placement
$(TILE)/place.inputs: $(TILE)/global.odb flow/tile/place.tcl FORCE
	$(stamp)

$(TILE)/place.odb: $(TILE)/place.inputs
	@echo "tile: repair and detailed placement"
	$(call pnr,flow/tile/place.tcl,$(TILE)/place.log,placement power_grid clocked timed)
	@cat $(TILE)/place_timing.rpt

# Picture of the placed tile
$(TILE)/place.png: $(TILE)/place.odb flow/common/picture.tcl
	PICTURE_DEF=$(TILE)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(TILE)/picture.log 2>&1

# Equivalence of the stitched netlist with the RTL
$(TILE)/equiv.inputs: $(TILE)/global.odb tools/equiv.sh FORCE
	$(stamp)

$(TILE)/equiv/equiv.log: $(TILE)/equiv.inputs
	@echo "tile: equivalence"
	$(call equiv,qdec_tile,$(TILE_FILES),$(TILE)/global.v,$(TILE)/synth/stages,$(TILE)/equiv,$(TILE_LIBS_SS),tile_monitor,core_clk ring_clk)

# Top

TOP := $(BUILD)/top
TOP_FILES ?= rtl/files.f
TOP_SDC := $(wildcard constraints/qdec_top.*.sdc)

# Synthesis with the tiles as black boxes
$(TOP)/synth.inputs: $(TOP_FILES) $(call rtl_of,$(TOP_FILES)) tools/synth.tcl $(TOP_SDC) $(LIBS_SS) FORCE
	$(stamp)

$(TOP)/synth/qdec_top.v: $(TOP)/synth.inputs
	mkdir -p $(@D)
	@echo "top: synthesis"
	$(call synth,qdec_top,$(TOP_FILES),constraints/qdec_top.func.sdc,$(@D),qdec_tile,$(LIBS_SS) $(SRAM_LIBS_SS))

# Checks

equiv: $(TILE)/equiv/equiv.log

# Constraints and taps before routing, on each level
early: early-tile early-top

early-tile: $(TILE)/place.odb
	$(SIGNOFF) run signoff/qdec_tile.toml -j $(THREADS) --early $(TILE)/place.def --out $(BUILD)/signoff/qdec_tile.early

early-top: $(TOP)/synth/qdec_top.v
	$(SIGNOFF) run signoff/qdec_top.toml -j $(THREADS) --early $(TOP)/synth/qdec_top.v --out $(BUILD)/signoff/qdec_top.early

# Placed tile and flow settings against the floorplan and scan targets
check-floorplan: $(TILE)/place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TILE)/place.def --settings flow/tile/settings.tcl \
	  --record $(TILE)/floorplan.json --lef views/tile_monitor.lef

# Testbench runs on the RTL
test:
	status=0; \
	scripts/run_bench.sh -j $(THREADS) || status=1; \
	tb/unit/run_tile_tests.sh || status=1; \
	exit $$status

# Design and bench of both levels, then mutants once the bench passes
function:
	$(SIGNOFF) run signoff/qdec_tile.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/qdec_tile.function
	$(SIGNOFF) run signoff/qdec_top.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/qdec_top.function
	$(SIGNOFF) run signoff/qdec_tile.toml -j $(THREADS) --only mutants --out $(BUILD)/signoff/qdec_tile.mutants
	$(SIGNOFF) run signoff/qdec_top.toml -j $(THREADS) --only mutants --out $(BUILD)/signoff/qdec_top.mutants

# Every step runs, so that one report shows all failures; any of them fails CI
ci:
	$(MAKE) -k function global equiv place early-tile early-top check-floorplan

clean:
	rm -rf $(TILE) $(TOP) $(BUILD)/kit
