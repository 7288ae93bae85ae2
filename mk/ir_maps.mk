# IR drop maps and table

# The root Makefile sets these after its includes, to the same values
BUILD ?= build
PYTHON ?= /usr/bin/python3

IR_TILE_RUN ?= $(BUILD)/signoff/qdec_tile
IR_TOP_RUN ?= $(BUILD)/signoff/qdec_top
IR_TILE_LEF ?= $(BUILD)/tile/qdec_tile.lef
IR_TOP_DEF ?= $(BUILD)/top/final.def
IR_IMAGES ?= doc/images
IR_TABLE ?= doc/ir_drop.rst
IR_TILE_PEAK ?= $(BUILD)/peak/peak_power.log
IR_SRAM_LEFS = $(addprefix $(KIT)/lef/,fakeram_256x64.lef fakeram7_128x64.lef fakeram_256x128.lef)

.PHONY: ir-maps ir-maps-selftest

# Top runs with each tile at another power, for the grid's headroom. The
# sign-off run sits between the two and checks that the drop is linear.
IR_TILE_POWERS_MW := 1 10
IR_SWEEP_CONFIGS := $(foreach power,$(IR_TILE_POWERS_MW),$(BUILD)/ir/qdec_top.tile$(power)mw.toml)
IR_SWEEP_RUNS := $(foreach power,$(IR_TILE_POWERS_MW),$(BUILD)/signoff/qdec_top.tile$(power)mw)

$(BUILD)/ir/qdec_top.tile%mw.toml: signoff/qdec_top.toml scripts/ir_config.py
	$(PYTHON) scripts/ir_config.py --config $< --tile-mw $* --out $@

# A run at a high tile power may fail the top's share, which is what it
# measures, so only a configuration error (exit 2) or a missing report stops
# here. The maps then judge whether power and ir ran.
$(BUILD)/signoff/qdec_top.tile%mw/report.json: $(BUILD)/ir/qdec_top.tile%mw.toml $(IR_TOP_RUN)/report.json \
    $(IR_TILE_RUN)/report.json
	$(SIGNOFF) run $< -j $(THREADS) --only power,ir --out $(@D) || test $$? -eq 1
	test -f $@


# The runs are read as they stand, so every call draws the maps again
ir_map = $(PYTHON) scripts/ir_map.py --tile-run $(1) --top-run $(2) --tile-lef $(IR_TILE_LEF) \
  $(addprefix --macro-lef ,$(IR_SRAM_LEFS)) --top-def $(IR_TOP_DEF) --top-config signoff/qdec_top.toml \
  --tile-limits signoff/qdec_tile.limits.toml --top-limits signoff/qdec_top.limits.toml \
  $(addprefix --sweep-run ,$(5)) $(addprefix --sweep-config ,$(IR_SWEEP_CONFIGS)) --tile-peak $(IR_TILE_PEAK) \
  --images $(3) --table $(4)

ir-maps: $(IR_SWEEP_CONFIGS) $(addsuffix /report.json,$(IR_SWEEP_RUNS)) $(IR_TILE_PEAK)
	$(call ir_map,$(IR_TILE_RUN),$(IR_TOP_RUN),$(IR_IMAGES),$(IR_TABLE),$(IR_SWEEP_RUNS))

# A top run without its VSS voltage file, which must stop the maps before
# any picture is written. Then a tile power run with a cut line, and one with
# a node moved 1 mV off its line, which the linearity check must catch.
IR_SELFTEST := $(BUILD)/checks/ir_selftest
IR_SELFTEST_SWEEP = $(IR_SELFTEST)/sweep $(lastword $(IR_SWEEP_RUNS))
ir-maps-selftest: $(IR_SWEEP_CONFIGS) $(addsuffix /report.json,$(IR_SWEEP_RUNS)) $(IR_TILE_PEAK)
	@echo "selftest: IR maps without the top's VSS voltage file"
	rm -rf $(IR_SELFTEST)
	mkdir -p $(IR_SELFTEST)/top/ir $(IR_SELFTEST)/top/power $(IR_SELFTEST)/out
	cp $(IR_TOP_RUN)/report.json $(IR_SELFTEST)/top/
	cp $(IR_TOP_RUN)/power/instances.tsv $(IR_SELFTEST)/top/power/
	cp $(IR_TOP_RUN)/ir/VDD.voltage.csv $(IR_SELFTEST)/top/ir/
	if $(call ir_map,$(IR_TILE_RUN),$(IR_SELFTEST)/top,$(IR_SELFTEST)/out,$(IR_SELFTEST)/out/ir_drop.rst,$(IR_SWEEP_RUNS)) \
	    > $(IR_SELFTEST)/missing.log; then \
	  echo "selftest: FAIL, the IR maps were drawn without the VSS voltage file"; exit 1; fi
	grep -q 'ir_map: FAIL, .*/VSS.voltage.csv: missing' $(IR_SELFTEST)/missing.log
	test -z "$$(ls $(IR_SELFTEST)/out)"
	@echo "selftest: the IR maps failed on the missing file and wrote nothing, as they must"

	@echo "selftest: IR maps with a cut line in a tile power run"
	mkdir -p $(IR_SELFTEST)/sweep/ir
	cp $(firstword $(IR_SWEEP_RUNS))/report.json $(IR_SELFTEST)/sweep/
	cp $(firstword $(IR_SWEEP_RUNS))/ir/VSS.voltage.csv $(IR_SELFTEST)/sweep/ir/
	awk -F, -v OFS=, 'NR == 2 { NF = 3 } { print }' $(firstword $(IR_SWEEP_RUNS))/ir/VDD.voltage.csv \
	  > $(IR_SELFTEST)/sweep/ir/VDD.voltage.csv
	if $(call ir_map,$(IR_TILE_RUN),$(IR_TOP_RUN),$(IR_SELFTEST)/out,$(IR_SELFTEST)/out/ir_drop.rst,$(IR_SELFTEST_SWEEP)) \
	    > $(IR_SELFTEST)/cut.log; then \
	  echo "selftest: FAIL, the IR maps were drawn from a cut voltage file"; exit 1; fi
	grep -q 'ir_map: FAIL, .*sweep/ir/VDD.voltage.csv: line 2 unparsed' $(IR_SELFTEST)/cut.log
	test -z "$$(ls $(IR_SELFTEST)/out)"
	@echo "selftest: the IR maps failed on the cut line and wrote nothing, as they must"

	@echo "selftest: IR maps with a node 1 mV off its line"
	awk -F, -v OFS=, 'NR == 2 { $$6 = sprintf("%.6f", $$6 - 0.001) } { print }' \
	  $(firstword $(IR_SWEEP_RUNS))/ir/VDD.voltage.csv > $(IR_SELFTEST)/sweep/ir/VDD.voltage.csv
	if $(call ir_map,$(IR_TILE_RUN),$(IR_TOP_RUN),$(IR_SELFTEST)/out,$(IR_SELFTEST)/out/ir_drop.rst,$(IR_SELFTEST_SWEEP)) \
	    > $(IR_SELFTEST)/linear.log; then \
	  echo "selftest: FAIL, the IR maps took a drop that is not linear in the tile power"; exit 1; fi
	grep -q 'ir_map: FAIL, VDD drop is not linear in the tile power' $(IR_SELFTEST)/linear.log
	test -z "$$(ls $(IR_SELFTEST)/out)"
	@echo "selftest: the IR maps failed on the node off its line and wrote nothing, as they must"
