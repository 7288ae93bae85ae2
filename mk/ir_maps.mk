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
IR_SRAM_LEFS = $(addprefix $(KIT)/lef/,fakeram_256x64.lef fakeram7_128x64.lef fakeram_256x128.lef)

.PHONY: ir-maps ir-maps-selftest

# The runs are read as they stand, so every call draws the maps again
ir_map = $(PYTHON) scripts/ir_map.py --tile-run $(1) --top-run $(2) --tile-lef $(IR_TILE_LEF) \
  $(addprefix --macro-lef ,$(IR_SRAM_LEFS)) --top-def $(IR_TOP_DEF) --top-config signoff/qdec_top.toml \
  --tile-limits signoff/qdec_tile.limits.toml --top-limits signoff/qdec_top.limits.toml --images $(3) --table $(4)

ir-maps:
	$(call ir_map,$(IR_TILE_RUN),$(IR_TOP_RUN),$(IR_IMAGES),$(IR_TABLE))

# A top run without its VSS voltage file, which must stop the maps before
# any picture is written
IR_SELFTEST := $(BUILD)/checks/ir_selftest
ir-maps-selftest:
	@echo "selftest: IR maps without the top's VSS voltage file"
	rm -rf $(IR_SELFTEST)
	mkdir -p $(IR_SELFTEST)/top/ir $(IR_SELFTEST)/top/power $(IR_SELFTEST)/out
	cp $(IR_TOP_RUN)/report.json $(IR_SELFTEST)/top/
	cp $(IR_TOP_RUN)/power/instances.tsv $(IR_SELFTEST)/top/power/
	cp $(IR_TOP_RUN)/ir/VDD.voltage.csv $(IR_SELFTEST)/top/ir/
	if $(call ir_map,$(IR_TILE_RUN),$(IR_SELFTEST)/top,$(IR_SELFTEST)/out,$(IR_SELFTEST)/out/ir_drop.rst) \
	    > $(IR_SELFTEST)/missing.log; then \
	  echo "selftest: FAIL, the IR maps were drawn without the VSS voltage file"; exit 1; fi
	grep -q 'ir_map: FAIL, .*/VSS.voltage.csv: missing' $(IR_SELFTEST)/missing.log
	test -z "$$(ls $(IR_SELFTEST)/out)"
	@echo "selftest: the IR maps failed on the missing file and wrote nothing, as they must"
