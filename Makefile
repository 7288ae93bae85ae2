# QDEC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# Own checks on the layouts and netlists
include $(wildcard mk/*.mk)

BUILD := build
KIT := $(FLOW_HOME)/platforms/asap7
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff

.PHONY: signoff signoff-top own-checks packages ci-layout
.PHONY: all kit synth floorplan global place cts route gds views signoff-tile equiv early early-tile early-top \
  check-floorplan test function function-checks function-top-mutants ci tools-check clean FORCE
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
export FLOW_LIBS_TT := $(call kit_corner,TT) views/tile_monitor_typical.lib
export FLOW_LIBS_FF := $(call kit_corner,FF) views/tile_monitor_fast.lib
export FLOW_LEFS := views/tile_monitor.lef

synth: $(TILE)/synth/qdec_tile.v
floorplan: $(TILE)/floorplan.odb
global: $(TILE)/global.odb
place: $(TILE)/place.odb $(TILE)/place.png
cts: $(TILE)/cts.odb
route: $(TILE)/route.odb $(TILE)/route.png
gds: $(TILE)/qdec_tile.gds
views: $(TILE)/qdec_tile.lef $(TILE)/qdec_tile_slow.lib $(TILE)/qdec_tile_typical.lib $(TILE)/qdec_tile_fast.lib

# Take the tile's sources from its design description
$(TILE_FILES): designs/qdec_tile.json
	mkdir -p $(@D)
	printf '%s\n' $(TILE_RTL) > $@

# Synthesis, area first, since the tile's outline is fixed
$(TILE)/synth.inputs: $(TILE_FILES) $(TILE_RTL) tools/synth.tcl $(TILE_SDC) $(TILE_LIBS_SS) FORCE
	$(stamp)

$(TILE)/synth/qdec_tile.v: $(TILE)/synth.inputs
	mkdir -p $(@D)
	@echo "tile: synthesis"
	SYNTH_AREA_FIRST=1 $(call synth,qdec_tile,$(TILE_FILES),constraints/qdec_tile.func.sdc,$(@D),tile_monitor,$(TILE_LIBS_SS))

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

# Spare cell groups
$(TILE)/spares.inputs: $(TILE)/global.odb flow/tile/spares.tcl flow/common/spares.tcl flow/tile/settings.tcl FORCE
	$(stamp)

$(TILE)/spares.odb: $(TILE)/spares.inputs
	@echo "tile: spare cells"
	$(call pnr,flow/tile/spares.tcl,$(TILE)/spares.log,)

# Repair and detailed placement
$(TILE)/place.inputs: $(TILE)/spares.odb flow/tile/place.tcl flow/common/check_constraints.tcl flow/common/check_clocks.tcl FORCE
	$(stamp)

$(TILE)/place.odb: $(TILE)/place.inputs
	@echo "tile: repair and detailed placement"
	$(call pnr,flow/tile/place.tcl,$(TILE)/place.log,placement power_grid)
	@cat $(TILE)/place_timing.rpt

# Picture of the placed tile
$(TILE)/place.png: $(TILE)/place.odb flow/common/picture.tcl
	PICTURE_DEF=$(TILE)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(TILE)/picture.log 2>&1

# Clock trees, then setup and hold repair on both corners
STAGE_COMMON := flow/common/corners.tcl flow/common/stage_report.tcl flow/common/check_clocks.tcl constraints/qdec_tile.flow.sdc
$(TILE)/cts.inputs: $(TILE)/place.odb flow/tile/cts.tcl flow/common/clock_nets.tcl flow/common/scan_order.tcl \
    flow/common/port_latency.tcl tools/pnr_hooks.tcl $(STAGE_COMMON) $(TILE_SDC) $(FLOW_LIBS_FF) FORCE
	$(stamp)

$(TILE)/cts.odb: $(TILE)/cts.inputs
	@echo "tile: clock tree"
	$(call pnr,flow/tile/cts.tcl,$(TILE)/cts.log,placement power_grid)

# Global and detailed routing, then repair on extracted wires
$(TILE)/route.inputs: $(TILE)/cts.odb flow/tile/route.tcl flow/common/port_leaves.tcl flow/common/reroute.tcl tools/pnr_hooks.tcl \
    $(STAGE_COMMON) FORCE
	$(stamp)

$(TILE)/route.odb: $(TILE)/route.inputs
	@echo "tile: routing"
	$(call pnr,flow/tile/route.tcl,$(TILE)/route.log,placement power_grid routed route_violations antennas)

# Fill, final checks, DEF and parasitics
$(TILE)/final.inputs: $(TILE)/route.odb flow/tile/finish.tcl flow/common/port_latency.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.spef $(TILE)/final.v &: $(TILE)/final.inputs
	@echo "tile: fill and final checks"
	$(call pnr,flow/tile/finish.tcl,$(TILE)/finish.log,placement power_grid routed route_violations)

# Picture of the routed tile
$(TILE)/route.png: $(TILE)/route.odb flow/common/picture.tcl
	PICTURE_DEF=$(TILE)/route.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(TILE)/route_picture.log 2>&1

# Stream the final DEF with the kit's cell layouts. The monitor is a black
# box without layout.
TILE_GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef views/tile_monitor.lef
TILE_GDS_CELLS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE)/qdec_tile.gds: $(TILE)/final.def flow/common/gds_merge.py
	@echo "tile: GDS"
	klayout -zz -r flow/common/gds_merge.py -rd def_file=$(TILE)/final.def -rd out=$@ \
	  -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(TILE_GDS_LEFS)" -rd cells="$(TILE_GDS_CELLS)" \
	  -rd black_boxes=tile_monitor > $(TILE)/gds.log 2>&1 || { tail -20 $(TILE)/gds.log; rm -f $@; exit 1; }

# Views for the top, one corner to a session: the abstract with the slow
# timing view, then the typical and fast ones
VIEW_INPUTS := $(TILE)/final.odb $(TILE)/final.spef flow/tile/views.tcl constraints/qdec_tile.view.sdc \
  constraints/qdec_tile.common.sdc tools/pnr_hooks.tcl flow/common/check_clocks.tcl

$(TILE)/qdec_tile_slow.lib $(TILE)/qdec_tile.lef &: $(VIEW_INPUTS)
	@echo "tile: abstract and slow view"
	VIEW_CORNER=slow $(call pnr,flow/tile/views.tcl,$(TILE)/views_slow.log,)

$(TILE)/qdec_tile_typical.lib $(TILE)/qdec_tile_fast.lib: $(TILE)/qdec_tile_%.lib: $(VIEW_INPUTS) $(FLOW_LIBS_TT)
	@echo "tile: $* view"
	VIEW_CORNER=$* $(call pnr,flow/tile/views.tcl,$(TILE)/views_$*.log,)

# Clock insertion at the port registers, which the top's tree meets
$(TILE)/port_clock.txt: $(TILE)/final.odb $(TILE)/final.spef flow/tile/port_clock.tcl constraints/qdec_tile.view.sdc \
    constraints/qdec_tile.common.sdc
	@echo "tile: port register clock"
	$(call pnr,flow/tile/port_clock.tcl,$(TILE)/port_clock.log,)

# Whole sign-off of the tile
signoff-tile: $(TILE)/qdec_tile.gds $(TILE)/final.def views
	scripts/load_log.sh $(BUILD)/signoff/qdec_tile.load \
	  $(SIGNOFF) run signoff/qdec_tile.toml -j $(THREADS) --record --out $(BUILD)/signoff/qdec_tile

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

.PHONY: top-synth top-floorplan top-place top-cts top-route top-gds
top-synth: $(TOP)/synth/qdec_top.v
top-floorplan: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb $(TOP)/place.png
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb $(TOP)/route.png
top-gds: $(TOP)/qdec_top.gds

# The tile's abstract and timing views come from its own build. Give
# TILE_VIEWS on the command line to place the top against views made from
# an earlier stage of the tile.
TILE_VIEWS ?= $(TILE)
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/qdec_tile,.lef _slow.lib _typical.lib _fast.lib)
SRAM_LEFS := $(addprefix $(KIT)/lef/,fakeram_256x64.lef fakeram7_128x64.lef fakeram_256x128.lef)
TOP_LIBS_SS := $(LIBS_SS) $(SRAM_LIBS_SS) $(TILE_VIEWS)/qdec_tile_slow.lib
TOP_LIBS_TT := $(call kit_corner,TT) $(SRAM_LIBS_SS) $(TILE_VIEWS)/qdec_tile_typical.lib
TOP_SRAM_LIBS_FF := $(addprefix $(TOP)/sram/,$(notdir $(SRAM_LIBS_SS:.lib=_fast.lib)))
TOP_LIBS_FF := $(call kit_corner,FF) $(TOP_SRAM_LIBS_FF) $(TILE_VIEWS)/qdec_tile_fast.lib

# The SRAM views are typical only, and a session loads a library once, so
# the fast corner reads a copy under another library name
$(TOP)/sram/%_fast.lib: $(KIT)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '1s/^library(\(.*\))/library(\1_fast)/' $< > $@

# Run a top layout stage with the top's views
top_pnr = FLOW_LEFS='$(SRAM_LEFS) $(TILE_VIEWS)/qdec_tile.lef' FLOW_LIBS_SS='$(TOP_LIBS_SS)' \
  FLOW_LIBS_TT='$(TOP_LIBS_TT)' FLOW_LIBS_FF='$(TOP_LIBS_FF)' $(call pnr,$(1),$(2),$(3))

# Synthesis with the tiles as black boxes
$(TOP)/synth.inputs: $(TOP_FILES) $(call rtl_of,$(TOP_FILES)) tools/synth.tcl $(TOP_SDC) $(LIBS_SS) FORCE
	$(stamp)

$(TOP)/synth/qdec_top.v: $(TOP)/synth.inputs
	mkdir -p $(@D)
	@echo "top: synthesis"
	$(call synth,qdec_top,$(TOP_FILES),constraints/qdec_top.func.sdc,$(@D),qdec_tile,$(LIBS_SS) $(SRAM_LIBS_SS))

# Floorplan: die, rows, tiles, SRAMs, taps, pins and power grid
TOP_GEOMETRY := flow/top/settings.tcl flow/top/geometry.tcl flow/common/kit.tcl tools/pnr_stage.tcl
$(TOP)/floorplan.inputs: $(TOP)/synth/qdec_top.v $(TOP_GEOMETRY) tools/pnr_top_hooks.tcl flow/top/floorplan.tcl $(TOP_SDC) \
    $(TILE_VIEW_FILES) $(TOP_LIBS_SS) FORCE
	$(stamp)

$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	@echo "top: floorplan"
	$(call top_pnr,flow/top/floorplan.tcl,$(TOP)/floorplan.log,)

$(TOP)/macros.odb: $(TOP)/floorplan.odb flow/top/macros.tcl $(TOP_GEOMETRY)
	@echo "top: tiles, SRAMs and taps"
	$(call top_pnr,flow/top/macros.tcl,$(TOP)/macros.log,)

$(TOP)/pins.odb: $(TOP)/macros.odb flow/top/pins.tcl flow/top/pin_slots.tcl $(TOP_GEOMETRY)
	@echo "top: pins"
	$(call top_pnr,flow/top/pins.tcl,$(TOP)/pins.log,)

$(TOP)/pdn.odb: $(TOP)/pins.odb flow/top/pdn.tcl $(TOP_GEOMETRY)
	@echo "top: power grid"
	$(call top_pnr,flow/top/pdn.tcl,$(TOP)/pdn.log,power_grid)

# Scan swap, global placement and scan stitching
$(TOP)/global.inputs: $(TOP)/pdn.odb flow/top/global.tcl flow/top/links.tcl flow/common/scan_swap.tcl \
    flow/common/scan_stitch.tcl $(TOP_GEOMETRY) tools/pnr_top_hooks.tcl $(TOP_SDC) $(TOP_LIBS_SS) FORCE
	$(stamp)

$(TOP)/global.odb: $(TOP)/global.inputs
	@echo "top: global placement"
	$(call top_pnr,flow/top/global.tcl,$(TOP)/global.log,timed)

# Spare cell groups
$(TOP)/spares.inputs: $(TOP)/global.odb flow/top/spares.tcl flow/common/spares.tcl $(TOP_GEOMETRY) FORCE
	$(stamp)

$(TOP)/spares.odb: $(TOP)/spares.inputs
	@echo "top: spare cells"
	$(call top_pnr,flow/top/spares.tcl,$(TOP)/spares.log,)

# Repair and detailed placement
$(TOP)/place.inputs: $(TOP)/spares.odb flow/top/place.tcl flow/common/check_constraints.tcl flow/common/check_clocks.tcl \
    $(TOP_SDC) $(TOP_LIBS_SS) FORCE
	$(stamp)

$(TOP)/place.odb: $(TOP)/place.inputs
	@echo "top: repair and detailed placement"
	$(call top_pnr,flow/top/place.tcl,$(TOP)/place.log,placement power_grid)
	@cat $(TOP)/place_timing.rpt

# Clock trees, then setup and hold repair on both corners
TOP_STAGE_COMMON := flow/top/settings.tcl flow/common/corners.tcl flow/common/stage_report.tcl flow/common/check_clocks.tcl \
  flow/top/clock_report.tcl tools/pnr_top_hooks.tcl tools/pnr_hooks.tcl $(TOP_SDC) $(TOP_LIBS_SS) $(TOP_LIBS_FF)
$(TOP)/cts.inputs: $(TOP)/place.odb flow/top/cts.tcl flow/common/port_leaves.tcl flow/common/scan_order.tcl $(TOP_STAGE_COMMON) FORCE
	$(stamp)

$(TOP)/cts.odb: $(TOP)/cts.inputs
	@echo "top: clock tree"
	$(call top_pnr,flow/top/cts.tcl,$(TOP)/cts.log,placement power_grid)
	@cat $(TOP)/cts_timing.rpt

# Global and detailed routing, then repair on extracted wires
$(TOP)/route.inputs: $(TOP)/cts.odb flow/top/route.tcl $(TILE_VIEWS)/port_clock.txt $(TOP_STAGE_COMMON) FORCE
	$(stamp)

$(TOP)/route.odb: $(TOP)/route.inputs
	@echo "top: routing"
	TILE_PORT_CLOCK=$(TILE_VIEWS)/port_clock.txt $(call top_pnr,flow/top/route.tcl,$(TOP)/route.log,placement power_grid routed route_violations antennas)
	@cat $(TOP)/route_timing.rpt

# Clock ECO on the extracted routed layout
$(TOP)/clock_eco.inputs: $(TOP)/route.odb flow/top/clock_eco.tcl flow/common/port_leaves.tcl flow/common/reroute.tcl \
    $(TILE_VIEWS)/port_clock.txt $(TOP_STAGE_COMMON) FORCE
	$(stamp)

$(TOP)/clock_eco.odb: $(TOP)/clock_eco.inputs
	@echo "top: clock ECO"
	TILE_PORT_CLOCK=$(TILE_VIEWS)/port_clock.txt $(call top_pnr,flow/top/clock_eco.tcl,$(TOP)/clock_eco.log,placement power_grid routed)

# Fill, final checks, DEF and parasitics
$(TOP)/final.inputs: $(TOP)/clock_eco.odb flow/top/finish.tcl $(TOP_STAGE_COMMON) FORCE
	$(stamp)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.spef $(TOP)/final.v &: $(TOP)/final.inputs
	@echo "top: fill and final checks"
	$(call top_pnr,flow/top/finish.tcl,$(TOP)/finish.log,placement power_grid routed route_violations)
	@cat $(TOP)/final_timing.rpt

# Stream the final DEF with the tile's layout and the kit's cells. The
# SRAMs are abstracts without layout, and the monitor inside each tile is a
# black box.
TOP_GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SRAM_LEFS) $(TILE_VIEWS)/qdec_tile.lef
TOP_GDS_CELLS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(TILE_VIEWS)/qdec_tile.gds

$(TOP)/qdec_top.gds: $(TOP)/final.def $(TILE_VIEWS)/qdec_tile.gds flow/common/gds_merge.py
	@echo "top: GDS"
	klayout -zz -r flow/common/gds_merge.py -rd def_file=$(TOP)/final.def -rd out=$@ \
	  -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" -rd cells="$(TOP_GDS_CELLS)" \
	  -rd black_boxes="fakeram_256x64 fakeram7_128x64 fakeram_256x128 tile_monitor" > $(TOP)/gds.log 2>&1 \
	  || { tail -20 $(TOP)/gds.log; rm -f $@; exit 1; }

# Whole sign-off of the top, after the tile's
signoff-top: $(TOP)/qdec_top.gds $(TOP)/final.def
	scripts/load_log.sh $(BUILD)/signoff/qdec_top.load \
	  $(SIGNOFF) run signoff/qdec_top.toml -j $(THREADS) --record --out $(BUILD)/signoff/qdec_top

# Pictures of the placed and routed top
$(TOP)/%.png: $(TOP)/%.odb flow/common/picture.tcl
	FLOW_LEFS='$(SRAM_LEFS) $(TILE_VIEWS)/qdec_tile.lef' PICTURE_DEF=$(TOP)/$*.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl > $(TOP)/picture_$*.log 2>&1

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

# Longest connection to a spare group at each level and its delay at SS,
# with the groups as built where the spares stages have run
.PHONY: spare-wire-delay
spare-wire-delay: kit
	SPARE_LIBS='$(LIBS_SS)' SPARE_RC=$(KIT)/setRC.tcl SPARE_LOGS='$(TILE)/spares.log $(TOP)/spares.log' \
	  SPARE_OUT=$(BUILD)/checks/spare_wire sta -no_init -no_splash -exit scripts/spare_wire_delay.tcl

# Testbench runs on the RTL
test:
	status=0; \
	scripts/run_bench.sh -j $(THREADS) || status=1; \
	tb/unit/run_tile_tests.sh || status=1; \
	tb/unit/run_top_tests.sh || status=1; \
	tb/unit/run_controller_tests.sh || status=1; \
	exit $$status

# Design, bench, coverage and mutants of both levels. The top's mutant
# check takes about two thirds of the time, so it runs beside the others.
function: function-checks function-top-mutants

function-checks:
	status=0; \
	$(SIGNOFF) run signoff/qdec_tile.toml -j $(THREADS) --only lock,design,bench,coverage --out $(BUILD)/signoff/qdec_tile.function || status=1; \
	$(SIGNOFF) run signoff/qdec_top.toml -j $(THREADS) --only lock,design,bench,coverage --out $(BUILD)/signoff/qdec_top.function || status=1; \
	$(SIGNOFF) run signoff/qdec_tile.toml -j $(THREADS) --only mutants --out $(BUILD)/signoff/qdec_tile.mutants || status=1; \
	exit $$status

function-top-mutants:
	$(SIGNOFF) run signoff/qdec_top.toml -j $(THREADS) --only mutants --out $(BUILD)/signoff/qdec_top.mutants

# Both levels from a clean checkout to GDS, their sign-off runs, the
# project's own checks and the hand-off views with their checks. Every step runs, and any
# failure fails the target.
OWN_CHECKS := check-floorplan scan-shift x-reset flat-timing check-targets ir-maps pictures checks-selftest \
  checks-layout-selftest pictures-selftest

own-checks:
	$(MAKE) -k $(OWN_CHECKS)

signoff: packages
	status=0; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -k handoff-selftest handoff-check-selftest || status=1; \
	exit $$status

# Every step runs, so that one report shows all failures; any of them fails CI
ci: packages
	$(MAKE) -k -j 3 function-checks function-top-mutants ci-layout

# The layout part of CI, which runs beside the simulations
ci-layout:
	$(MAKE) -k global equiv place early-tile early-top check-floorplan check-floorplan-selftest

# Install the Debian packages that the build uses
packages:
	PYTHON=$(PYTHON) scripts/install_packages.sh

clean:
	rm -rf $(TILE) $(TOP) $(BUILD)/kit $(BUILD)/handoff

