# ECO layout on the routed top of release 1.1.1

ECO_TOP := $(ECO)/top
ECO_COMMON := eco/settings.tcl eco/common.tcl flow/top/settings.tcl tools/pnr_eco_hooks.tcl tools/pnr_top_hooks.tcl \
  tools/pnr_hooks.tcl tools/pnr_stage.tcl
ECO_TIMING := flow/common/corners.tcl flow/common/stage_report.tcl $(TOP_SDC) $(TOP_LIBS_SS) $(TOP_LIBS_FF)

.PHONY: eco-layout eco-patch
eco-patch: $(ECO_TOP)/patch.txt
eco-layout: $(ECO_TOP)/qdec_top.gds $(ECO_TOP)/route.png $(ECO_TOP)/eco_report.rpt $(ECO)/qdec_top.json

# Compare the netlists of 1.1.1 and of the patched RTL, and write the new
# cones of the changed registers and macro inputs
$(ECO_TOP)/patch.inputs: $(TOP)/synth/qdec_top.v $(ECO)/synth/qdec_top.v eco/cone_diff.py $(TOP_LIBS_SS) FORCE
	$(stamp)

$(ECO_TOP)/patch.txt: $(ECO_TOP)/patch.inputs
	@echo "eco: changed cones"
	$(PYTHON) eco/cone_diff.py --old $(TOP)/synth/qdec_top.v --new $(ECO)/synth/qdec_top.v \
	  --liberty $(TOP_LIBS_SS) --patch $@ --report $(ECO_TOP)/cone_diff.json > $(ECO_TOP)/cone_diff.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/cone_diff.log; rm -f $@; exit 1; }

# Copy the cones into the start database and remove the logic they replace
$(ECO_TOP)/netlist.inputs: $(TOP)/final.odb $(ECO_TOP)/patch.txt eco/netlist.tcl $(ECO_COMMON) FORCE
	$(stamp)

$(ECO_TOP)/netlist.odb: $(ECO_TOP)/netlist.inputs
	@echo "eco: netlist patch"
	date +%s > $(ECO_TOP)/start_time
	$(call top_pnr,eco/netlist.tcl,$(ECO_TOP)/netlist.log,)

# Place the new cells, clock them and stitch the new flops into the chains
$(ECO_TOP)/place.inputs: $(ECO_TOP)/netlist.odb eco/place.tcl $(ECO_COMMON) FORCE
	$(stamp)

$(ECO_TOP)/place.odb: $(ECO_TOP)/place.inputs
	@echo "eco: placement and scan"
	$(call top_pnr,eco/place.tcl,$(ECO_TOP)/place.log,placement)
	@cat $(ECO_TOP)/chains.rpt

# Repair setup and hold on the new nets
$(ECO_TOP)/repair.inputs: $(ECO_TOP)/place.odb eco/repair.tcl $(ECO_COMMON) $(ECO_TIMING) FORCE
	$(stamp)

$(ECO_TOP)/repair.odb: $(ECO_TOP)/repair.inputs
	@echo "eco: timing repair"
	$(call top_pnr,eco/repair.tcl,$(ECO_TOP)/repair.log,placement clocked timed)
	@cat $(ECO_TOP)/eco_repaired_timing.rpt

# Route the changed nets
$(ECO_TOP)/route.inputs: $(ECO_TOP)/repair.odb eco/route.tcl $(ECO_COMMON) $(ECO_TIMING) FORCE
	$(stamp)

$(ECO_TOP)/route.odb: $(ECO_TOP)/route.inputs
	@echo "eco: routing"
	$(call top_pnr,eco/route.tcl,$(ECO_TOP)/route.log,placement routed route_violations antennas)

# Fill, final checks, layout files and the report of the change
$(ECO_TOP)/final.inputs: $(ECO_TOP)/route.odb eco/finish.tcl $(ECO_COMMON) $(ECO_TIMING) FORCE
	$(stamp)

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.spef $(ECO_TOP)/final.v $(ECO_TOP)/eco_report.rpt &: \
    $(ECO_TOP)/final.inputs
	@echo "eco: fill and final checks"
	$(call top_pnr,eco/finish.tcl,$(ECO_TOP)/finish.log,placement power_grid clocked timed routed route_violations)
	@cat $(ECO_TOP)/final_timing.rpt

# Stream the final DEF as the top's GDS rule does, and give the time from
# the start database to here
$(ECO_TOP)/qdec_top.gds: $(ECO_TOP)/final.def $(TILE_VIEWS)/qdec_tile.gds flow/common/gds_merge.py
	@echo "eco: GDS"
	klayout -zz -r flow/common/gds_merge.py -rd def_file=$(ECO_TOP)/final.def -rd out=$@ \
	  -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" -rd cells="$(TOP_GDS_CELLS)" \
	  -rd black_boxes="fakeram_256x64 fakeram7_128x64 fakeram_256x128 tile_monitor" > $(ECO_TOP)/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/gds.log; rm -f $@; exit 1; }
	echo "Run time from the start database to GDS: $$(( $$(date +%s) - $$(cat $(ECO_TOP)/start_time) )) s" \
	  > $(ECO_TOP)/run_time.txt
	@cat $(ECO_TOP)/run_time.txt

# Picture of the routed ECO
$(ECO_TOP)/route.png: $(ECO_TOP)/final.def flow/common/picture.tcl
	FLOW_LEFS='$(SRAM_LEFS) $(TILE_VIEWS)/qdec_tile.lef' PICTURE_DEF=$(ECO_TOP)/final.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl > $(ECO_TOP)/picture.log 2>&1
