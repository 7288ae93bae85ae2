# Scan shift and reset checks in simulation

# This file is read before the root Makefile sets its folders, so it gives
# the same defaults for the names that its rules use.
BUILD ?= build
TILE ?= $(BUILD)/tile
TOP ?= $(BUILD)/top
PYTHON ?= /usr/bin/python3

SIM_CHECKS := $(BUILD)/checks
SIM_CHECK_PACKAGES := rtl/common/qdec_pkg.sv rtl/common/qdec_graph_pkg.sv tb/qdec_tb_pkg.sv
SIM_CHECK_MACROS := tb/models/tile_monitor.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv \
  tb/models/fakeram_256x128.sv
SIM_CHECK_RTL_CELLS := $(wildcard tb/models/*_ASAP7_75t_*.sv)
SIM_CHECK_RTL := rtl/files.f $(shell sed -e 's|//.*||' rtl/files.f)

.PHONY: scan-shift x-reset checks-selftest

# Scan shift through every chain of the routed tile and top

SCAN_SHIFT := $(SIM_CHECKS)/scan_shift
SCAN_SHIFT_INPUTS := scripts/scan_shift.py tb/scan/scan_shift_tb.sv $(SIM_CHECK_PACKAGES) $(SIM_CHECK_MACROS)
SCAN_SHIFT_MODELS := $(addprefix --model ,$(SIM_CHECK_PACKAGES) $(SIM_CHECK_MACROS))

scan-shift: $(SCAN_SHIFT)/tile.pass $(SCAN_SHIFT)/top.pass

$(SCAN_SHIFT)/tile.pass: $(TILE)/final.v $(SCAN_SHIFT_INPUTS)
	@mkdir -p $(@D)
	@echo "scan shift: tile"
	$(PYTHON) scripts/scan_shift.py --netlist $(TILE)/final.v --top qdec_tile --out $(@D)/tile \
	  --sim-run '$(SIM_RUN)' $(SCAN_SHIFT_MODELS) | tee $(@D)/tile.log
	touch $@

$(SCAN_SHIFT)/top.pass: $(TOP)/final.v $(TILE)/final.v $(SCAN_SHIFT_INPUTS)
	@mkdir -p $(@D)
	@echo "scan shift: top"
	$(PYTHON) scripts/scan_shift.py --netlist $(TOP)/final.v --tile-netlist $(TILE)/final.v --top qdec_top \
	  --out $(@D)/top --sim-run '$(SIM_RUN)' $(SCAN_SHIFT_MODELS) | tee $(@D)/top.log
	touch $@

# Reset from an unknown state, on the RTL and on the routed netlists

X_RESET := $(SIM_CHECKS)/x_reset
X_RESET_INPUTS := scripts/x_reset.py scripts/scan_shift.py $(wildcard tb/xreset/*.sv) $(SIM_CHECK_PACKAGES) \
  $(SIM_CHECK_MACROS)
X_RESET_RTL_MODELS := $(addprefix --model ,$(SIM_CHECK_PACKAGES) $(SIM_CHECK_MACROS) $(SIM_CHECK_RTL_CELLS))

x-reset: $(addprefix $(X_RESET)/,top_rtl.pass tile_rtl.pass tile_netlist.pass top_netlist.pass)

$(X_RESET)/top_rtl.pass $(X_RESET)/tile_rtl.pass: $(X_RESET)/%_rtl.pass: $(SIM_CHECK_RTL) $(SIM_CHECK_RTL_CELLS) \
    $(X_RESET_INPUTS)
	@mkdir -p $(@D)
	@echo "reset from unknown state: $* RTL"
	$(PYTHON) scripts/x_reset.py --level $* --rtl rtl/files.f --out $(@D)/$*_rtl --sim-run '$(SIM_RUN)' \
	  $(X_RESET_RTL_MODELS) | tee $(@D)/$*_rtl.log
	touch $@

$(X_RESET)/tile_netlist.pass: $(TILE)/final.v $(X_RESET_INPUTS)
	@mkdir -p $(@D)
	@echo "reset from unknown state: tile netlist"
	$(PYTHON) scripts/x_reset.py --level tile --netlist $(TILE)/final.v --out $(@D)/tile_netlist \
	  --sim-run '$(SIM_RUN)' $(SCAN_SHIFT_MODELS) | tee $(@D)/tile_netlist.log
	touch $@

$(X_RESET)/top_netlist.pass: $(TOP)/final.v $(TILE)/final.v $(X_RESET_INPUTS)
	@mkdir -p $(@D)
	@echo "reset from unknown state: top netlist"
	$(PYTHON) scripts/x_reset.py --level top --netlist $(TOP)/final.v --tile-netlist $(TILE)/final.v \
	  --out $(@D)/top_netlist --sim-run '$(SIM_RUN)' $(SCAN_SHIFT_MODELS) | tee $(@D)/top_netlist.log
	touch $@

# Both checks on bad inputs. Each script passes here only when it catches
# the fault that it was given, so this target fails if either misses it.
checks-selftest: $(TILE)/final.v $(SCAN_SHIFT_INPUTS) $(X_RESET_INPUTS) $(SIM_CHECK_RTL)
	@mkdir -p $(SIM_CHECKS)/selftest
	status=0; \
	echo "self-test: scan shift on a tile netlist with a broken chain"; \
	$(PYTHON) scripts/scan_shift.py --self-test --netlist $(TILE)/final.v --top qdec_tile \
	  --out $(SIM_CHECKS)/selftest/scan_shift --sim-run '$(SIM_RUN)' $(SCAN_SHIFT_MODELS) \
	  | tee $(SIM_CHECKS)/selftest/scan_shift.log || status=1; \
	echo "self-test: scan shift on a tile netlist with a spare flop's scan enable on core_rst_n"; \
	sed '/ spare_g07_SDFHx1_0 (/,/;/s/\.SE([^)]*)/.SE(core_rst_n)/' $(TILE)/final.v \
	  > $(SIM_CHECKS)/selftest/spare_enable.v; \
	if cmp -s $(TILE)/final.v $(SIM_CHECKS)/selftest/spare_enable.v; then \
	  echo "self-test: FAIL, the copy of the netlist is unchanged"; status=1; \
	elif $(PYTHON) scripts/scan_shift.py --netlist $(SIM_CHECKS)/selftest/spare_enable.v --top qdec_tile \
	    --out $(SIM_CHECKS)/selftest/scan_shift_spare --sim-run '$(SIM_RUN)' $(SCAN_SHIFT_MODELS) \
	    > $(SIM_CHECKS)/selftest/scan_shift_spare.log 2>&1; then \
	  echo "self-test: FAIL, scan shift passed a spare flop enabled by core_rst_n"; status=1; \
	elif grep -q 'spare spare_g07_SDFHx1_0 pin SE comes from core_rst_n' $(SIM_CHECKS)/selftest/scan_shift_spare.log; then \
	  echo "self-test: scan shift failed on the spare flop's scan enable, as it must"; \
	else \
	  echo "self-test: FAIL, scan shift failed, but not on the spare flop's scan enable"; status=1; fi; \
	echo "self-test: reset check on RTL without the reset of ring_done"; \
	$(PYTHON) scripts/x_reset.py --self-test --level top --rtl rtl/files.f --out $(SIM_CHECKS)/selftest/x_reset \
	  --sim-run '$(SIM_RUN)' $(X_RESET_RTL_MODELS) | tee $(SIM_CHECKS)/selftest/x_reset.log || status=1; \
	exit $$status
