# Layout and density pictures

# The root Makefile sets these after its includes, to the same values
BUILD ?= build
PYTHON ?= /usr/bin/python3

PICTURE_IMAGES ?= doc/images
PICTURE_LOGS = $(BUILD)/pictures
PICTURE_CELL_LEFS = $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
PICTURE_TOP_LEFS = $(SRAM_LEFS) $(TILE_VIEWS)/qdec_tile.lef

.PHONY: pictures pictures-selftest

# Routed layout without the supply nets: DEF, LEFs, picture, width in pixels
layout_picture = FLOW_LEFS='$(2)' PICTURE_DEF=$(1) PICTURE_PNG=$(3) PICTURE_WIDTH=$(4) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(PICTURE_LOGS)/$(notdir $(3:.png=.log)) 2>&1 \
  || { tail -5 $(PICTURE_LOGS)/$(notdir $(3:.png=.log)); exit 1; }

# Cell density: DEF, macro LEFs, bin edge in um, title, picture
density_map = $(PYTHON) scripts/density_map.py --def $(1) $(addprefix --lef ,$(PICTURE_CELL_LEFS) $(2)) \
  --bin $(3) --title $(4) --out $(5) --font 9

# The pictures read the final databases as they stand and never rebuild
# them, so the databases are no prerequisites and every call draws again.
pictures:
	mkdir -p $(PICTURE_LOGS) $(PICTURE_IMAGES)
	@echo "pictures: routed tile"
	$(call layout_picture,$(TILE)/final.def,views/tile_monitor.lef,$(PICTURE_IMAGES)/tile.png,1000)
	@echo "pictures: routed top"
	$(call layout_picture,$(TOP)/final.def,$(PICTURE_TOP_LEFS),$(PICTURE_IMAGES)/top.png,1800)
	@echo "pictures: tile spares"
	$(PYTHON) scripts/spare_picture.py --def $(TILE)/final.def $(addprefix --lef ,$(PICTURE_CELL_LEFS) views/tile_monitor.lef) \
	  --title "Spare cells over the routed qdec_tile" --size 7 6.2 --out $(PICTURE_IMAGES)/tile_spares.png
	@echo "pictures: top spares"
	$(PYTHON) scripts/spare_picture.py --def $(TOP)/final.def $(addprefix --lef ,$(PICTURE_CELL_LEFS) $(PICTURE_TOP_LEFS)) \
	  --title "Spare cells over the routed qdec_top" --size 12 6.4 --out $(PICTURE_IMAGES)/top_spares.png
	@echo "pictures: tile density"
	$(call density_map,$(TILE)/final.def,views/tile_monitor.lef,2,qdec_tile,$(PICTURE_IMAGES)/tile_density.png)
	@echo "pictures: top density"
	$(call density_map,$(TOP)/final.def,$(PICTURE_TOP_LEFS),5,qdec_top,$(PICTURE_IMAGES)/top_density.png)

# A missing DEF and one cut off inside its components, where the density
# map must fail and write nothing
PICTURE_SELFTEST = $(BUILD)/checks/pictures_selftest
pictures-selftest:
	rm -rf $(PICTURE_SELFTEST)
	mkdir -p $(PICTURE_SELFTEST)
	@echo "selftest: density map of a missing DEF"
	if $(call density_map,$(PICTURE_SELFTEST)/missing.def,views/tile_monitor.lef,2,missing,$(PICTURE_SELFTEST)/missing.png) \
	    2> $(PICTURE_SELFTEST)/missing.log; then \
	  echo "selftest: FAIL, the density map was drawn without its DEF"; exit 1; fi
	grep -q 'density_map: FAIL, .*/missing.def: missing' $(PICTURE_SELFTEST)/missing.log
	test ! -e $(PICTURE_SELFTEST)/missing.png
	@echo "selftest: density map of a DEF cut off in its components"
	head -n 2000 $(TILE)/final.def > $(PICTURE_SELFTEST)/cut.def
	if $(call density_map,$(PICTURE_SELFTEST)/cut.def,views/tile_monitor.lef,2,cut,$(PICTURE_SELFTEST)/cut.png) \
	    2> $(PICTURE_SELFTEST)/cut.log; then \
	  echo "selftest: FAIL, the density map was drawn from a cut DEF"; exit 1; fi
	grep -q 'density_map: FAIL, .*/cut.def: no complete COMPONENTS section' $(PICTURE_SELFTEST)/cut.log
	test ! -e $(PICTURE_SELFTEST)/cut.png
	@echo "selftest: the density map failed on both and wrote nothing, as it must"
