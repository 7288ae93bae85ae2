# Sign-off and own checks of the ECO's top

ECO_TOP := $(ECO)/top
ECO_CHECKS := $(ECO)/checks
ECO_SIGNOFF := $(BUILD)/signoff/qdec_top_eco1
ECO_OWN_CHECKS := eco-scan-shift eco-x-reset eco-flat-timing eco-check-targets eco-pictures

.PHONY: signoff-eco eco-own-checks function-eco eco-checks-selftest $(ECO_OWN_CHECKS)

# Whole sign-off of the ECO's top, after the tile's
signoff-eco: $(ECO_TOP)/qdec_top.gds $(ECO_TOP)/final.def $(ECO)/synth/qdec_top.v $(ECO)/qdec_top.json \
    $(ECO_SRC)/cases.done
	scripts/load_log.sh $(BUILD)/signoff/qdec_top_eco1.load \
	  $(SIGNOFF) run signoff/qdec_top_eco1.toml -j $(THREADS) --record --out $(ECO_SIGNOFF)

eco-own-checks:
	$(MAKE) -k $(ECO_OWN_CHECKS)

# Design, bench, coverage and mutants of the patched copy
function-eco: $(ECO_SRC)/cases.done $(ECO)/qdec_top.json
	status=0; \
	$(SIGNOFF) run signoff/qdec_top_eco1.toml -j $(THREADS) --only lock,design,bench,coverage \
	  --out $(BUILD)/signoff/qdec_top_eco1.function || status=1; \
	$(SIGNOFF) run signoff/qdec_top_eco1.toml -j $(THREADS) --only mutants \
	  --out $(BUILD)/signoff/qdec_top_eco1.mutants || status=1; \
	exit $$status

# Scan shift through all 45 chains, and the lengths and polarities that
# the integration guide gives for release 1.2
eco-scan-shift: $(ECO_TOP)/final.v $(TILE)/final.v $(SCAN_SHIFT_INPUTS) eco/check_chains.py doc/integration.rst
	@mkdir -p $(ECO_CHECKS)/scan_shift
	@echo "scan shift: ECO top"
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO_TOP)/final.v --tile-netlist $(TILE)/final.v --top qdec_top \
	  --out $(ECO_CHECKS)/scan_shift/top --sim-run '$(SIM_RUN)' $(SCAN_SHIFT_MODELS) | tee $(ECO_CHECKS)/scan_shift/top.log
	$(PYTHON) eco/check_chains.py --log $(ECO_CHECKS)/scan_shift/top.log --guide doc/integration.rst --release 1.2

# Reset from an unknown state, on the patched RTL and on the ECO's netlist
eco-x-reset: $(ECO)/files.f $(ECO_TOP)/final.v $(TILE)/final.v $(X_RESET_INPUTS)
	@mkdir -p $(ECO_CHECKS)/x_reset
	@echo "reset from unknown state: patched top RTL"
	$(PYTHON) scripts/x_reset.py --level top --rtl $(ECO)/files.f --out $(ECO_CHECKS)/x_reset/top_rtl \
	  --sim-run '$(SIM_RUN)' $(X_RESET_RTL_MODELS) | tee $(ECO_CHECKS)/x_reset/top_rtl.log
	@echo "reset from unknown state: ECO top netlist"
	$(PYTHON) scripts/x_reset.py --level top --netlist $(ECO_TOP)/final.v --tile-netlist $(TILE)/final.v \
	  --out $(ECO_CHECKS)/x_reset/top_netlist --sim-run '$(SIM_RUN)' $(SCAN_SHIFT_MODELS) \
	  | tee $(ECO_CHECKS)/x_reset/top_netlist.log

# Flat timing across both levels, and the specification's targets, on the
# ECO's top with the tile of release 1.1.1
ECO_LAYOUT_CHECK_VARS = CHECK_TOP=$(ECO_TOP) CHECK_TOP_SIGNOFF=$(ECO_SIGNOFF) CHECKS=$(ECO_CHECKS) \
  FLAT=$(ECO_CHECKS)/flat

eco-flat-timing:
	$(MAKE) --no-print-directory $(ECO_LAYOUT_CHECK_VARS) flat-timing

eco-check-targets: $(ECO_TOP)/synth/qdec_top.v
	$(MAKE) --no-print-directory $(ECO_LAYOUT_CHECK_VARS) check-targets

# The targets check reads the synthesized netlist beside the layout
$(ECO_TOP)/synth/qdec_top.v: $(ECO)/synth/qdec_top.v
	mkdir -p $(@D)
	cp $< $@

# The chain check on the netlist of release 1.1.1, whose chains 40 to 43
# are shorter than the guide's table of release 1.2 gives
eco-checks-selftest: $(SIM_CHECKS)/scan_shift/top.pass eco/check_chains.py doc/integration.rst
	@mkdir -p $(ECO_CHECKS)
	@echo "selftest: the chains of release 1.1.1 against the table of release 1.2"
	if $(PYTHON) eco/check_chains.py --log $(SIM_CHECKS)/scan_shift/top.log --guide doc/integration.rst \
	    --release 1.2 > $(ECO_CHECKS)/chains_selftest.log; then \
	  cat $(ECO_CHECKS)/chains_selftest.log; echo "selftest: FAIL, the chain check passed the chains of 1.1.1"; exit 1; fi
	grep -q '^FAIL  chain 40: core_clk, 913 flip-flops' $(ECO_CHECKS)/chains_selftest.log
	@echo "selftest: the chain check failed on the chains of 1.1.1, as it must"

# Pictures of the routed ECO top and of the cells it added
.PHONY: eco-pictures
eco-pictures:
	mkdir -p $(PICTURE_LOGS) $(PICTURE_IMAGES)
	@echo "pictures: routed ECO top"
	$(call layout_picture,$(ECO_TOP)/final.def,$(PICTURE_TOP_LEFS),$(PICTURE_IMAGES)/top_eco.png,1800)
	@echo "pictures: cells added by the ECO"
	$(PYTHON) eco/picture.py --def $(ECO_TOP)/final.def --start-cells $(ECO_TOP)/start_cells.txt \
	  $(addprefix --lef ,$(PICTURE_TOP_LEFS)) --out $(PICTURE_IMAGES)/top_eco_cells.png
