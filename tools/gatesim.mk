TILE_DIR ?= build/fvs_tile
TOP_DIR ?= build/fvs_top

GATESIM := python3 tools/gatesim/gatesim.py
GATESIM_LEVELS ?= tile,top
GATESIM_INPUTS = --tile-netlist $(TILE_DIR)/final.v --tile-chains $(TILE_DIR)/scan_chains.txt \
  --top-netlist $(TOP_DIR)/final.v --top-chains $(TOP_DIR)/scan_chains.txt \
  --levels $(GATESIM_LEVELS) --build build/gatesim

.PHONY: check-scan-shift check-reset-x check-mbist-netlist \
  check-scan-shift-self-test check-reset-x-self-test check-mbist-netlist-self-test gatesim-cells

# GATE-LEVEL CHECKS
# Each runs the simulator on the final netlists as they stand; none starts a
# layout step. GATESIM_LEVELS=tile leaves the top out.
check-scan-shift:
	$(GATESIM) scan $(GATESIM_INPUTS)

check-reset-x:
	$(GATESIM) reset $(GATESIM_INPUTS)

check-mbist-netlist:
	$(GATESIM) mbist $(GATESIM_INPUTS)

# SELF-TESTS
# The same checks on broken copies of the netlists or with a planted memory
# fault, every one of which must fail.
check-scan-shift-self-test:
	$(GATESIM) scan --self-test $(GATESIM_INPUTS)

check-reset-x-self-test:
	$(GATESIM) reset --self-test $(GATESIM_INPUTS)

check-mbist-netlist-self-test:
	$(GATESIM) mbist --self-test $(GATESIM_INPUTS)

# The cell models of every threshold voltage, renamed from the platform's RVT files.
gatesim-cells:
	python3 tools/gatesim/cells.py --out build/gatesim/cells
