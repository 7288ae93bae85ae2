# Layout checks outside sign-off

# The root Makefile sets these after its includes, to the same values
BUILD ?= build
PYTHON ?= /usr/bin/python3

CHECKS := $(BUILD)/checks
CHECK_TILE := $(BUILD)/tile
CHECK_TOP := $(BUILD)/top
CHECK_TILE_SIGNOFF := $(BUILD)/signoff/qdec_tile
CHECK_TOP_SIGNOFF := $(BUILD)/signoff/qdec_top
FLAT := $(CHECKS)/flat
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_SRAMS := fakeram_256x64 fakeram7_128x64 fakeram_256x128
FLAT_LIMITS := signoff/qdec_top.limits.toml signoff/qdec_tile.limits.toml

.PHONY: flat-timing check-targets checks-layout checks-layout-selftest check-floorplan-selftest check-targets-selftest
checks-layout: flat-timing check-targets

# Libraries of one corner: the kit's cells of both flavours, the SRAMs'
# typical views and the monitor's view
flat_libs = $(call kit_corner,$(if $(filter slow,$(1)),SS,FF)) \
  $(addprefix $(KIT)/lib/NLDM/,$(addsuffix .lib,$(FLAT_SRAMS))) views/tile_monitor_$(1).lib

# The checks read the layouts as they stand and never rebuild them, so the
# layout files are no prerequisites here and every call runs the checks again.

# Netlists without fill, and the limits as timer settings
$(FLAT)/inputs/limits.tcl: $(FLAT_LIMITS) scripts/flat_timing.py FORCE
	@echo "flat timing: inputs"
	$(MAKE) --no-print-directory kit
	$(PYTHON) scripts/flat_timing.py prepare --out $(@D) \
	  --top-netlist $(CHECK_TOP)/final.v --tile-netlist $(CHECK_TILE)/final.v \
	  $(addprefix --limits ,$(FLAT_LIMITS)) \
	  $(addprefix --lib ,$(call flat_libs,slow) $(call flat_libs,fast))

# One session per mode and corner. A failed session is not fatal here,
# because the summary reports it along with the others and fails then.
FLAT_SESSION_INPUTS := $(FLAT)/inputs/limits.tcl flow/common/flat_timing.tcl FORCE
$(addprefix $(FLAT)/,$(addsuffix /session.log,$(FLAT_SESSIONS))): $(FLAT)/%/session.log: $(FLAT_SESSION_INPUTS)
	@echo "flat timing: $*"
	rm -rf $(@D)
	mkdir -p $(@D)
	-FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(@D) \
	  FLAT_LIBS='$(call flat_libs,$(word 2,$(subst _, ,$*)))' \
	  FLAT_TOP_NETLIST=$(FLAT)/inputs/top.v FLAT_TILE_NETLIST=$(FLAT)/inputs/tile.v \
	  FLAT_TOP_SPEF=$(CHECK_TOP)/final.spef FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	  FLAT_SDC=$(FLAT_SDC_$(word 1,$(subst _, ,$*))) FLAT_LIMITS=$(FLAT)/inputs/limits.tcl \
	  $(call pnr,flow/common/flat_timing.tcl,$@.run,)
	mv $@.run $@

FLAT_TILE_SPEF ?= $(CHECK_TILE)/final.spef
FLAT_SDC_func ?= constraints/qdec_top.func.sdc
FLAT_SDC_shift ?= constraints/qdec_top.shift.sdc

flat-timing: $(addprefix $(FLAT)/,$(addsuffix /session.log,$(FLAT_SESSIONS)))
	$(PYTHON) scripts/flat_timing.py summary --out $(FLAT)/summary.txt \
	  --top-netlist $(FLAT)/inputs/top.v --tile-netlist $(FLAT)/inputs/tile.v \
	  $(addprefix --run $(FLAT)/,$(FLAT_SESSIONS))

# Targets from the specification, with the skew taken from the flat run
CHECK_TARGET_ARGS = --tile-def $(CHECK_TILE)/final.def --top-def $(CHECK_TOP)/final.def \
  --tile-synth $(CHECK_TILE)/synth/qdec_tile.v --tile-lef $(CHECK_TILE)/qdec_tile.lef \
  --tile-netlist $(CHECK_TILE)/final.v --top-netlist $(CHECK_TOP)/final.v --top-synth $(CHECK_TOP)/synth/qdec_top.v \
  --lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  --lef views/tile_monitor.lef $(addprefix --lef ,$(SRAM_LEFS)) --record $(CHECK_TILE)/floorplan.json \
  --tile-settings flow/tile/settings.tcl --top-settings flow/top/settings.tcl \
  --tile-signoff $(CHECK_TILE_SIGNOFF) --top-signoff $(CHECK_TOP_SIGNOFF) --pending $(CHECK_PENDING)
CHECK_PENDING ?= signoff/pending

# Every session, since the hold margin holds in both modes and corners
check-targets: $(addprefix $(FLAT)/,$(addsuffix /session.log,$(FLAT_SESSIONS)))
	$(PYTHON) scripts/check_targets.py $(CHECK_TARGET_ARGS) \
	  $(addprefix --flat $(FLAT)/,$(addsuffix /summary.txt,$(FLAT_SESSIONS))) --out $(CHECKS)/targets.txt

# Each check on a bad input, where it must fail
SELFTEST := $(CHECKS)/selftest
checks-layout-selftest: $(FLAT)/inputs/limits.tcl ir-maps-selftest check-floorplan-selftest check-targets-selftest
	@echo "selftest: flat timing with a core clock of 200 ps"
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)/flat
	sed 's/-period 1000 /-period 200 /' constraints/qdec_top.func.sdc > $(SELFTEST)/short_period.sdc
	grep -q -- '-period 200 ' $(SELFTEST)/short_period.sdc
	$(MAKE) --no-print-directory FLAT=$(SELFTEST)/flat FLAT_SDC_func=$(SELFTEST)/short_period.sdc \
	  $(SELFTEST)/flat/inputs/limits.tcl $(SELFTEST)/flat/func_slow/session.log
	if $(PYTHON) scripts/flat_timing.py summary --out $(SELFTEST)/flat/summary.txt \
	    --top-netlist $(FLAT)/inputs/top.v --tile-netlist $(FLAT)/inputs/tile.v --run $(SELFTEST)/flat/func_slow \
	    > $(SELFTEST)/flat.log; then \
	  echo "selftest: FAIL, flat timing passed a 200 ps core clock"; exit 1; fi
	grep -q 'FAIL  func_slow: setup WNS' $(SELFTEST)/flat/summary.txt
	@echo "selftest: flat timing failed on setup, as it must"
	@echo "selftest: flat timing without the tile's parasitics"
	$(MAKE) --no-print-directory FLAT=$(SELFTEST)/flat FLAT_TILE_SPEF=$(SELFTEST)/missing.spef \
	  $(SELFTEST)/flat/inputs/limits.tcl $(SELFTEST)/flat/shift_fast/session.log
	if $(PYTHON) scripts/flat_timing.py summary --out $(SELFTEST)/flat/summary_spef.txt \
	    --top-netlist $(FLAT)/inputs/top.v --tile-netlist $(FLAT)/inputs/tile.v --run $(SELFTEST)/flat/shift_fast \
	    > $(SELFTEST)/flat_spef.log; then \
	  echo "selftest: FAIL, flat timing passed without the tile's parasitics"; exit 1; fi
	grep -q 'FAIL  shift_fast: no summary' $(SELFTEST)/flat/summary_spef.txt
	@echo "selftest: flat timing failed on the missing parasitics, as it must"
	@echo "selftest: targets with u_tile1 moved 5 um east"
	awk '$$2 == "u_tile1" && $$3 == "qdec_tile" { $$7 += 5000 } { print }' $(CHECK_TOP)/final.def > $(SELFTEST)/moved_tile.def
	if $(PYTHON) scripts/check_targets.py $(CHECK_TARGET_ARGS) --top-def $(SELFTEST)/moved_tile.def \
	    --out $(SELFTEST)/moved_tile.txt > $(SELFTEST)/moved_tile.log; then \
	  echo "selftest: FAIL, the target check passed a 13 um channel"; exit 1; fi
	grep -q 'FAIL  channel u_tile0 to u_tile1' $(SELFTEST)/moved_tile.txt
	@echo "selftest: the target check failed on the channel, as it must"
	@echo "selftest: targets with every tile cell on SLVT"
	sed -E 's/(_ASAP7_75t)_L /\1_SL /' $(CHECK_TILE)/final.def > $(SELFTEST)/slvt_tile.def
	if $(PYTHON) scripts/check_targets.py $(CHECK_TARGET_ARGS) --tile-def $(SELFTEST)/slvt_tile.def \
	    --out $(SELFTEST)/slvt_tile.txt > $(SELFTEST)/slvt_tile.log; then \
	  echo "selftest: FAIL, the target check passed an all-SLVT tile"; exit 1; fi
	grep -q 'FAIL  SLVT share of the tile' $(SELFTEST)/slvt_tile.txt
	@echo "selftest: the target check failed on the SLVT share, as it must"
	@echo "selftest: targets with the top's VDD node at u_tile0 pulled 30 mV low"
	mkdir -p $(SELFTEST)/top_signoff/ir $(SELFTEST)/top_signoff/power
	cp $(CHECK_TOP_SIGNOFF)/report.json $(SELFTEST)/top_signoff/
	cp $(CHECK_TOP_SIGNOFF)/power/instances.tsv $(SELFTEST)/top_signoff/power/
	cp $(CHECK_TOP_SIGNOFF)/ir/VSS.voltage.csv $(SELFTEST)/top_signoff/ir/
	awk -F, -v OFS=, '$$1 == "u_tile0" { $$6 = sprintf("%.6f", $$6 - 0.030) } { print }' \
	  $(CHECK_TOP_SIGNOFF)/ir/VDD.voltage.csv > $(SELFTEST)/top_signoff/ir/VDD.voltage.csv
	grep -q '^u_tile0,VDD,' $(SELFTEST)/top_signoff/ir/VDD.voltage.csv
	if $(PYTHON) scripts/check_targets.py $(CHECK_TARGET_ARGS) --top-signoff $(SELFTEST)/top_signoff \
	    --out $(SELFTEST)/pulled_node.txt > $(SELFTEST)/pulled_node.log; then \
	  echo "selftest: FAIL, the target check passed a 30 mV drop at a tile"; exit 1; fi
	grep -q 'FAIL  combined static drop on VDD' $(SELFTEST)/pulled_node.txt
	@echo "selftest: the target check failed on the combined drop, as it must"
	@echo "selftest: targets with a met target listed as pending"
	{ cat $(CHECK_PENDING); echo "tile_power a listed miss of a target that is met"; } > $(SELFTEST)/stale_pending
	if $(PYTHON) scripts/check_targets.py $(CHECK_TARGET_ARGS) --pending $(SELFTEST)/stale_pending \
	    --out $(SELFTEST)/stale_pending.txt > $(SELFTEST)/stale_pending.log; then \
	  echo "selftest: FAIL, the target check passed a stale pending row"; exit 1; fi
	grep -q 'FAIL  tile power .* still listed as tile_power' $(SELFTEST)/stale_pending.txt
	@echo "selftest: the target check failed on the stale pending row, as it must"
	@echo "selftest: PASS"

# Run a check that must fail on a changed copy of its input, and find the
# expected failure in its output: $(call must_fail,ORIGINAL,COPY,COMMAND,LOG,PATTERN,WHAT)
define must_fail
if cmp -s $(1) $(2); then echo "selftest: FAIL, the copy $(2) is unchanged"; exit 1; fi
if $(3) > $(4) 2>&1; then echo "selftest: FAIL, the check passed $(6)"; exit 1; fi
grep -q -- '$(5)' $(4) || { echo "selftest: FAIL, no line '$(5)' in $(4)"; exit 1; }
@echo "selftest: the check failed on $(6), as it must"
endef

# Spare cell rules of the floorplan check on bad copies of the placed tile
FLOORPLAN_SELFTEST := $(CHECKS)/floorplan_selftest
floorplan_check = $(PYTHON) scripts/check_floorplan.py --def $(1) --settings flow/tile/settings.tcl \
  --record $(CHECK_TILE)/floorplan.json --lef views/tile_monitor.lef
PLACED_TILE := $(CHECK_TILE)/place.def
check-floorplan-selftest: $(CHECK_TILE)/place.odb
	rm -rf $(FLOORPLAN_SELFTEST)
	mkdir -p $(FLOORPLAN_SELFTEST)
	@echo "selftest: floorplan with a spare moved into the monitor's keep-out"
	awk 'FNR == NR { if ($$1 == "-" && $$3 == "tile_monitor") { x = $$7; y = $$8 } next } \
	  $$1 == "-" && $$2 == "spare_g04_INVx2_0" { $$7 = x + 2000; $$8 = y + 2000 } { print }' \
	  $(PLACED_TILE) $(PLACED_TILE) > $(FLOORPLAN_SELFTEST)/keepout.def
	$(call must_fail,$(PLACED_TILE),$(FLOORPLAN_SELFTEST)/keepout.def,$(call floorplan_check,$(FLOORPLAN_SELFTEST)/keepout.def),$(FLOORPLAN_SELFTEST)/keepout.log,FAIL  tile: no spare or tie cell in .*spare_g04_INVx2_0 in the monitor,a spare in the keep-out)
	grep -q 'FAIL  1 cells in the keep-out, 1 of them spare' $(FLOORPLAN_SELFTEST)/keepout.log
	@echo "selftest: floorplan with one spare dropped"
	grep -v '^ *- spare_g07_INVx2_1 ' $(PLACED_TILE) | sed 's/ ( spare_g07_INVx2_1 A )//' > $(FLOORPLAN_SELFTEST)/dropped.def
	$(call must_fail,$(PLACED_TILE),$(FLOORPLAN_SELFTEST)/dropped.def,$(call floorplan_check,$(FLOORPLAN_SELFTEST)/dropped.def),$(FLOORPLAN_SELFTEST)/dropped.log,FAIL  tile: .* groups .* 1 do not (spare_g07),a dropped spare)
	grep -q 'FAIL  tile: spare cells by type' $(FLOORPLAN_SELFTEST)/dropped.log
	@echo "selftest: floorplan with a spare output on the net of scan_in[0]"
	sed 's/^\( *- scan_in\[0\] ( PIN scan_in\[0\] )\)/\1 ( spare_g07_INVx2_1 Y )/' $(PLACED_TILE) \
	  > $(FLOORPLAN_SELFTEST)/output.def
	$(call must_fail,$(PLACED_TILE),$(FLOORPLAN_SELFTEST)/output.def,$(call floorplan_check,$(FLOORPLAN_SELFTEST)/output.def),$(FLOORPLAN_SELFTEST)/output.log,FAIL  tile: no spare output connected.*spare_g07_INVx2_1/Y on scan_in\[0\],a spare output on a scan chain)
	@echo "selftest: floorplan with a spare input on the net of scan_in[0]"
	sed -e 's/ ( spare_g07_NAND2x1_0 A )//' \
	  -e 's/^\( *- scan_in\[0\] ( PIN scan_in\[0\] )\)/\1 ( spare_g07_NAND2x1_0 A )/' $(PLACED_TILE) \
	  > $(FLOORPLAN_SELFTEST)/input.def
	$(call must_fail,$(PLACED_TILE),$(FLOORPLAN_SELFTEST)/input.def,$(call floorplan_check,$(FLOORPLAN_SELFTEST)/input.def),$(FLOORPLAN_SELFTEST)/input.log,FAIL  tile: no spare input on a net but .*spare_g07_NAND2x1_0/A on scan_in\[0\],a spare input on a scan chain)
	@echo "selftest: floorplan with a spare flop clocked by core_clk"
	sed -e 's/ ( spare_g07_SDFHx1_0 CLK )//' \
	  -e 's/^\( *- core_clk ( PIN core_clk )\)/\1 ( spare_g07_SDFHx1_0 CLK )/' $(PLACED_TILE) \
	  > $(FLOORPLAN_SELFTEST)/clock.def
	$(call must_fail,$(PLACED_TILE),$(FLOORPLAN_SELFTEST)/clock.def,$(call floorplan_check,$(FLOORPLAN_SELFTEST)/clock.def),$(FLOORPLAN_SELFTEST)/clock.log,FAIL  tile: no spare or tie pin on the .* nets from core_clk.*spare_g07_SDFHx1_0/CLK on core_clk,a spare flop on a clock net)
	grep -q 'FAIL  tile: no spare input on a net but .*spare_g07_SDFHx1_0/CLK on core_clk' $(FLOORPLAN_SELFTEST)/clock.log
	@echo "selftest: floorplan with a spare placed but not fixed"
	sed '/^ *- spare_g07_NAND2x1_0 /s/+ FIXED/+ PLACED/' $(PLACED_TILE) > $(FLOORPLAN_SELFTEST)/unfixed.def
	$(call must_fail,$(PLACED_TILE),$(FLOORPLAN_SELFTEST)/unfixed.def,$(call floorplan_check,$(FLOORPLAN_SELFTEST)/unfixed.def),$(FLOORPLAN_SELFTEST)/unfixed.log,FAIL  tile: .* spare and tie cells fixed.* 1 not (spare_g07_NAND2x1_0),a spare that is not fixed)
	@echo "selftest: PASS"

# Spare cells, flat margins and port skew of the target check on bad
# copies of the final layouts and the flat timing figures
TARGETS_SELFTEST := $(CHECKS)/targets_selftest
targets_check = $(PYTHON) scripts/check_targets.py $(CHECK_TARGET_ARGS) \
  $(addprefix --flat $(FLAT)/,$(addsuffix /summary.txt,$(FLAT_SESSIONS))) $(1)
targets_flat = $(addprefix --flat $(TARGETS_SELFTEST)/,$(addsuffix .txt,$(FLAT_SESSIONS)))
check-targets-selftest:
	rm -rf $(TARGETS_SELFTEST)
	mkdir -p $(TARGETS_SELFTEST)
	@echo "selftest: targets with one tile spare dropped"
	grep -v '^ *- spare_g07_INVx2_1 ' $(CHECK_TILE)/final.def | sed 's/ ( spare_g07_INVx2_1 A )//' \
	  > $(TARGETS_SELFTEST)/dropped.def
	$(call must_fail,$(CHECK_TILE)/final.def,$(TARGETS_SELFTEST)/dropped.def,$(call targets_check,--tile-def $(TARGETS_SELFTEST)/dropped.def --out $(TARGETS_SELFTEST)/dropped.txt),$(TARGETS_SELFTEST)/dropped.log,FAIL  tile: .* groups .* 1 do not (spare_g07),a dropped tile spare)
	grep -q 'FAIL  tile: spare cells by type' $(TARGETS_SELFTEST)/dropped.log
	@echo "selftest: targets with a top spare moved into u_tile1"
	awk 'FNR == NR { if ($$1 == "-" && $$2 == "u_tile1" && $$3 == "qdec_tile") { x = $$7; y = $$8 } next } \
	  $$1 == "-" && $$2 == "spare_g05_INVx2_0" { $$7 = x + 20000; $$8 = y + 20000 } { print }' \
	  $(CHECK_TOP)/final.def $(CHECK_TOP)/final.def > $(TARGETS_SELFTEST)/in_tile.def
	$(call must_fail,$(CHECK_TOP)/final.def,$(TARGETS_SELFTEST)/in_tile.def,$(call targets_check,--top-def $(TARGETS_SELFTEST)/in_tile.def --out $(TARGETS_SELFTEST)/in_tile.txt),$(TARGETS_SELFTEST)/in_tile.log,FAIL  top: no spare or tie cell in .*(spare_g05_INVx2_0 in u_tile1),a top spare in a tile)
	@echo "selftest: targets with a top spare flop clocked by core_clk"
	sed -e 's/ ( spare_g05_SDFHx1_0 CLK )//' \
	  -e 's/^\( *- core_clk ( PIN core_clk )\)/\1 ( spare_g05_SDFHx1_0 CLK )/' $(CHECK_TOP)/final.def \
	  > $(TARGETS_SELFTEST)/clock.def
	$(call must_fail,$(CHECK_TOP)/final.def,$(TARGETS_SELFTEST)/clock.def,$(call targets_check,--top-def $(TARGETS_SELFTEST)/clock.def --out $(TARGETS_SELFTEST)/clock.txt),$(TARGETS_SELFTEST)/clock.log,FAIL  top: no spare or tie pin on the .* nets from core_clk.*spare_g05_SDFHx1_0/CLK on core_clk,a top spare flop on a clock net)
	@echo "selftest: targets with a top spare output on the net of scan_in[40]"
	sed 's/^\( *- scan_in\[40\] ( PIN scan_in\[40\] )\)/\1 ( spare_g05_INVx2_0 Y )/' $(CHECK_TOP)/final.def \
	  > $(TARGETS_SELFTEST)/output.def
	$(call must_fail,$(CHECK_TOP)/final.def,$(TARGETS_SELFTEST)/output.def,$(call targets_check,--top-def $(TARGETS_SELFTEST)/output.def --out $(TARGETS_SELFTEST)/output.txt),$(TARGETS_SELFTEST)/output.log,FAIL  top: no spare output connected.*spare_g05_INVx2_0/Y on scan_in\[40\],a top spare output on a scan chain)
	@echo "selftest: targets with flat hold of +2.5 ps at FF, setup of +15 ps at SS and 15.5 ps of port skew at u_tile3"
	for session in $(FLAT_SESSIONS); do cp $(FLAT)/$$session/summary.txt $(TARGETS_SELFTEST)/$$session.txt; done
	sed -i 's/^hold_wns .*/hold_wns 2.5/' $(TARGETS_SELFTEST)/func_fast.txt
	sed -i -e 's/^setup_wns .*/setup_wns 15.0/' -e 's/^port_skew_\(u_tile[0-9]\) .*/port_skew_\1 10.0/' \
	  -e 's/^port_skew_u_tile3 .*/port_skew_u_tile3 15.5/' $(TARGETS_SELFTEST)/func_slow.txt
	$(call must_fail,$(FLAT)/func_fast/summary.txt,$(TARGETS_SELFTEST)/func_fast.txt,$(PYTHON) scripts/check_targets.py $(CHECK_TARGET_ARGS) $(targets_flat) --out $(TARGETS_SELFTEST)/margins.txt,$(TARGETS_SELFTEST)/margins.log,FAIL  func fast: flat hold WNS +2.5 ps,a flat hold of +2.5 ps)
	grep -q 'FAIL  func slow: flat setup WNS +15.0 ps' $(TARGETS_SELFTEST)/margins.log
	grep -q 'FAIL  func slow: u_tile3 port registers and spine registers differ by 15.5 ps' $(TARGETS_SELFTEST)/margins.log
	! grep -q 'FAIL  func slow: u_tile[0-24-7] port registers' $(TARGETS_SELFTEST)/margins.log
	@echo "selftest: targets with the shift sessions missing"
	if $(PYTHON) scripts/check_targets.py $(CHECK_TARGET_ARGS) --flat $(FLAT)/func_slow/summary.txt \
	    --flat $(FLAT)/func_fast/summary.txt --out $(TARGETS_SELFTEST)/sessions.txt > $(TARGETS_SELFTEST)/sessions.log 2>&1; then \
	  echo "selftest: FAIL, the target check passed without the shift sessions"; exit 1; fi
	grep -q 'FAIL  flat timing of 2 of 4 sessions read' $(TARGETS_SELFTEST)/sessions.log
	@echo "selftest: the check failed on the missing sessions, as it must"
	@echo "selftest: PASS"
