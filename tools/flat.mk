LAYOUT ?= laypnr
TILE_DIR ?= build/fvs_tile
TOP_DIR ?= build/fvs_top

FLAT_DIR ?= build/flat
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final.v
FLAT_TILE_NETLIST ?= $(TILE_DIR)/final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/final.spef
FLAT_TILE_SPEF ?= $(TILE_DIR)/final.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_THREADS ?= 3
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF)

.PHONY: check-flat-timing check-flat-timing-selftest

# One laypnr session for each mode and corner, since corners loaded together
# share one clock arrival for the port budgets. Every session runs, and the
# target fails after the last if any of them failed.
flat_session = mkdir -p $(3) && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_TILE_SPEF=$(4) FLAT_SDC=$(5) FLAT_THREADS=$(FLAT_THREADS) \
  $(LAYOUT) -exit flow/flat/timing.tcl > $(3)/timing.log 2>&1

flat_summary = grep -h '^flat ' $(1)/timing.log || { tail -20 $(1)/timing.log; echo "flat: no summary in $(1)/timing.log"; }

check-flat-timing: flow/flat/timing.tcl $(FLAT_INPUTS)
	ls -l --time-style=+%F\ %T $(FLAT_INPUTS)
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    reports=$(FLAT_DIR)/$${mode}_$${corner}; \
	    $(call flat_session,$$mode,$$corner,$$reports,$(FLAT_TILE_SPEF),) || status=1; \
	    grep -h '^port budgets\|^parasitics:' $$reports/timing.log; \
	    grep -h '^boundary .* setup ' $$reports/timing.log | sort -k7,7g | head -3; \
	    grep -h '^boundary .* hold ' $$reports/timing.log | sort -k7,7g | head -3; \
	    grep -h '^reset hold ' $$reports/timing.log || true; \
	    $(call flat_summary,$$reports); \
	  done; \
	done; \
	exit $$status

# SELF-TEST
# Two bad inputs, each of which must fail the check: the functional SDC with
# core_clk at 600 ps, and the tile's SPEF with its wires ten times as
# resistive and ten times as heavy, which the top's timing never sees.
FLAT_SELFTEST := $(FLAT_DIR)/selftest

$(FLAT_SELFTEST)/fvs_top_func_600ps.sdc: constraints/fvs_top_func.sdc
	mkdir -p $(@D)
	sed 's/^set core_period 952$$/set core_period 600/' $< > $@
	grep -q '^set core_period 600$$' $@

$(FLAT_SELFTEST)/fvs_tile_heavy.spef: $(FLAT_TILE_SPEF)
	mkdir -p $(@D)
	sed '1,30{s/^\*C_UNIT 1 PF$$/*C_UNIT 10 PF/;s/^\*R_UNIT 1 OHM$$/*R_UNIT 10 OHM/}' $< > $@
	head -30 $@ | grep -c '^\*[CR]_UNIT 10 ' | grep -qx 2

# A third: the shift SDC with the reset pins' hold false path in both modes,
# which leaves the test-mode bypass paths with no hold check.
$(FLAT_SELFTEST)/fvs_top_common_reset_false.sdc: constraints/fvs_top_common.sdc
	mkdir -p $(@D)
	sed 's/^if {!$$test_level} {$$/if {1} {/' $< > $@
	grep -q '^if {1} {$$' $@

$(FLAT_SELFTEST)/fvs_top_shift_reset_false.sdc: constraints/fvs_top_shift.sdc $(FLAT_SELFTEST)/fvs_top_common_reset_false.sdc
	sed 's#^source constraints/fvs_top_common.sdc$$#source $(FLAT_SELFTEST)/fvs_top_common_reset_false.sdc#' $< > $@
	grep -q '^source $(FLAT_SELFTEST)/fvs_top_common_reset_false.sdc$$' $@

check-flat-timing-selftest: flow/flat/timing.tcl $(FLAT_INPUTS) $(FLAT_SELFTEST)/fvs_top_func_600ps.sdc \
    $(FLAT_SELFTEST)/fvs_tile_heavy.spef $(FLAT_SELFTEST)/fvs_top_shift_reset_false.sdc
	status=0; \
	for case in period spef; do \
	  reports=$(FLAT_SELFTEST)/$$case; \
	  if [ $$case = period ]; then \
	    sdc=$(FLAT_SELFTEST)/fvs_top_func_600ps.sdc spef=$(FLAT_TILE_SPEF); \
	  else \
	    sdc= spef=$(FLAT_SELFTEST)/fvs_tile_heavy.spef; \
	  fi; \
	  if $(call flat_session,func,slow,$$reports,$$spef,$$sdc); then \
	    echo "flat self-test $$case: the check passed a bad input"; status=1; \
	  elif grep -q '^flat func slow: setup worst -.* FAIL$$' $$reports/timing.log; then \
	    echo "flat self-test $$case: failed as it should"; \
	  else \
	    tail -20 $$reports/timing.log; echo "flat self-test $$case: the check failed without a summary"; status=1; \
	  fi; \
	  grep -h '^flat ' $$reports/timing.log || true; \
	done; \
	reports=$(FLAT_SELFTEST)/reset; \
	if $(call flat_session,shift,fast,$$reports,$(FLAT_TILE_SPEF),$(FLAT_SELFTEST)/fvs_top_shift_reset_false.sdc); then \
	  echo "flat self-test reset: the check passed a bad input"; status=1; \
	elif grep -q '^reset hold core_rst_n: no timed path in shift FAIL$$' $$reports/timing.log; then \
	  echo "flat self-test reset: failed as it should"; \
	else \
	  tail -20 $$reports/timing.log; echo "flat self-test reset: the check failed without its reset line"; status=1; \
	fi; \
	grep -h '^reset hold \|^flat ' $$reports/timing.log || true; \
	exit $$status
