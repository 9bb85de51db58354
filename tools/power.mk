# POWER, IR AND THRESHOLD CHECKS
# Poppy simulates the final netlists, laypnr computes power and static IR drop
# with OpenROAD's commands (flow/power/), and ngspice solves the top's grid
# again where laypnr reports no node voltages.
POWER_SIM := poppy
POWER_LAYOUT := laypnr
POWER_SPICE := ngspice
POWER_THREADS ?= 3

POWER_DIR ?= build/power
POWER_TILE_DIR ?= build/fvs_tile
POWER_TOP_DIR ?= build/fvs_top
POWER_TILE_NETLIST ?= $(POWER_TILE_DIR)/final.v
POWER_TILE_SPEF ?= $(POWER_TILE_DIR)/final.spef
POWER_TILE_LAYOUT ?= $(POWER_TILE_DIR)/6_final.odb
POWER_TILE_LEF ?= $(POWER_TILE_DIR)/views/fvs_tile.lef
POWER_TILE_LIB ?= $(POWER_TILE_DIR)/views/fvs_tile_typical.lib
POWER_TOP_NETLIST ?= $(POWER_TOP_DIR)/final.v
POWER_TOP_SPEF ?= $(POWER_TOP_DIR)/final.spef
POWER_TOP_DEF ?= $(POWER_TOP_DIR)/final.def
POWER_TOP_LAYOUT ?= $(POWER_TOP_DIR)/6_final.odb
POWER_SOURCES ?= $(POWER_TOP_DIR)/power_sources.toml
POWER_SRAM_MW ?= 3.5
POWER_VOLTS := 0.7

POWER_TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fvs_tile.json"))["files"]))')
POWER_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: check-virus-ratio report-power-units check-ir-placements check-slvt check-power-selftest \
  check-power-units-selftest tile-feeds

# CELL MODELS
# The platform has models of the RVT cells only. LVT and SLVT cells behave
# alike, so each file is copied once a flavour with the names changed; the
# UDPs are guarded and defined once.
POWER_CELLS := $(POWER_DIR)/cells/cells.f

$(POWER_CELLS):
	mkdir -p $(@D)
	rm -f $@
	for vt in R L SL; do \
	  for model in $(POWER_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v $(POWER_PLATFORM)/verilog/stdcell/empty.v; do \
	    copy=$(abspath $(@D))/$${vt}_$$(basename $$model); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	    echo $$copy >> $@; \
	  done; \
	done

# Flops without a reset start from drawn states and RTL registers from zero,
# since unknown states hide toggles. Glitches are not simulated.
POWER_SIM_FLAGS := -nospecify -initreg random:1 --x-initial 0 --threads $(POWER_THREADS)

# VIRUS OVER SUSTAINED POWER
# The tile alone runs one step of 256 cells (the sustained workload) and the
# virus of 20,000 cycles after the same set-up. Activity is counted from the
# window's first cycle to the end of the run, which the bench ends there; the
# workload's from the eighth frame after its first go, once the pipeline is
# full (scripts/power_ratio.py).
POWER_RATIO_DIR := $(POWER_DIR)/ratio

$(POWER_RATIO_DIR)/workload.cmd $(POWER_RATIO_DIR)/virus.cmd $(POWER_RATIO_DIR)/workload.window_ps \
    $(POWER_RATIO_DIR)/virus.window_ps &: \
    scripts/power_ratio.py tests/tile/run.py
	python3 scripts/power_ratio.py commands --out $(POWER_RATIO_DIR)

$(POWER_RATIO_DIR)/%/activity.saif: $(POWER_RATIO_DIR)/%.cmd $(POWER_RATIO_DIR)/%.window_ps $(POWER_CELLS) \
    $(POWER_TILE_NETLIST) tools/power/tile_power_tb.sv tb/fakeram_256x128.sv
	mkdir -p $(@D)
	cd $(@D) && $(POWER_SIM) sim -f $(abspath $(POWER_CELLS)) $(abspath tb/fakeram_256x128.sv) \
	  $(abspath $(POWER_TILE_NETLIST)) $(abspath tools/power/tile_power_tb.sv) --top tile_power_tb $(POWER_SIM_FLAGS) \
	  --activity activity.saif --activity-scope tile_power_tb.dut --activity-from $$(cat $(abspath $(POWER_RATIO_DIR))/$*.window_ps) \
	  +commands=$(abspath $<) > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	grep -h '^WINDOW\|^tile power bench\|^fault\|^TEST' $(@D)/sim.log

$(POWER_RATIO_DIR)/%/pins.saif: $(POWER_RATIO_DIR)/%/activity.saif tools/power/saif_pins.py
	python3 tools/power/saif_pins.py --netlist $(POWER_TILE_NETLIST) --saif $< --scope tile_power_tb.dut --out $@

$(POWER_RATIO_DIR)/%/power.rpt: $(POWER_RATIO_DIR)/%/pins.saif flow/power/power.tcl flow/power/groups.tcl \
    $(POWER_TILE_SPEF) constraints/fvs_tile_func.sdc
	POWER_NETLIST=$(POWER_TILE_NETLIST) POWER_DESIGN=fvs_tile POWER_SDC=constraints/fvs_tile_func.sdc \
	  POWER_SPEF=$(POWER_TILE_SPEF) POWER_SAIF=$< POWER_SCOPE=tile_power_tb/dut POWER_REPORT=$@ \
	  $(POWER_LAYOUT) -threads $(POWER_THREADS) -exit flow/power/power.tcl > $(@D)/power.log 2>&1 \
	  || { tail -20 $(@D)/power.log; exit 1; }

# The SAIF files feed the IR check too, so make keeps them.
.SECONDARY: $(foreach run,workload virus,$(POWER_RATIO_DIR)/$(run)/activity.saif $(POWER_RATIO_DIR)/$(run)/pins.saif)

check-virus-ratio: $(POWER_RATIO_DIR)/workload/power.rpt $(POWER_RATIO_DIR)/virus/power.rpt
	ls -l --time-style=+%F\ %T $(POWER_TILE_NETLIST) $(POWER_TILE_SPEF)
	python3 scripts/power_ratio.py ratio --workload $(POWER_RATIO_DIR)/workload/power.rpt \
	  --virus $(POWER_RATIO_DIR)/virus/power.rpt --workload-log $(POWER_RATIO_DIR)/workload/sim.log \
	  --virus-log $(POWER_RATIO_DIR)/virus/sim.log

# POWER BY UNIT
# laypnr reports every instance of both ratio runs, and the script adds them
# up by unit and fails unless each run's units come to its whole figure.
POWER_UNITS_DIR := $(POWER_DIR)/units
POWER_UNITS_DETAIL := --detail lanes --detail 'shared unit' --detail 'slope unit'

$(POWER_UNITS_DIR)/%/instances.json $(POWER_UNITS_DIR)/%/masters.txt: $(POWER_RATIO_DIR)/%/pins.saif \
    flow/power/units.tcl $(POWER_TILE_SPEF) constraints/fvs_tile_func.sdc
	mkdir -p $(@D)
	UNITS_NETLIST=$(POWER_TILE_NETLIST) UNITS_DESIGN=fvs_tile UNITS_SDC=constraints/fvs_tile_func.sdc \
	  UNITS_SPEF=$(POWER_TILE_SPEF) UNITS_SAIF=$< UNITS_SCOPE=tile_power_tb/dut UNITS_OUT=$(@D) \
	  $(POWER_LAYOUT) -threads $(POWER_THREADS) -exit flow/power/units.tcl > $(@D)/units.log 2>&1 \
	  || { tail -20 $(@D)/units.log; exit 1; }

POWER_UNITS_RUNS := $(foreach run,workload virus,$(POWER_UNITS_DIR)/$(run)/instances.json \
  $(POWER_UNITS_DIR)/$(run)/masters.txt $(POWER_RATIO_DIR)/$(run)/power.rpt)

report-power-units: $(POWER_UNITS_RUNS) scripts/power_units.py
	ls -l --time-style=+%F\ %T $(POWER_TILE_NETLIST) $(POWER_TILE_SPEF)
	python3 scripts/power_units.py --workload $(POWER_UNITS_DIR)/workload --virus $(POWER_UNITS_DIR)/virus \
	  --workload-report $(POWER_RATIO_DIR)/workload/power.rpt --virus-report $(POWER_RATIO_DIR)/virus/power.rpt \
	  $(POWER_UNITS_DETAIL) --out $(POWER_UNITS_DIR)/units.txt

# IR DROP AT EVERY TILE PLACEMENT
# Feed points of each placement come from the top's DEF. The tile's drop at
# each is solved with those points as sources, at the virus activity above.
# The top's own cells take the activity of the bench's virus run on the top's
# netlist with the tiles as RTL, counted from the window that the bench prints.
POWER_IR_DIR := $(POWER_DIR)/ir
POWER_TOP_SIM := $(POWER_DIR)/top_virus

$(POWER_IR_DIR)/feeds/placements.txt: scripts/ir_placements.py $(POWER_TOP_DEF) $(POWER_TILE_LEF) $(POWER_SOURCES)
	python3 scripts/ir_placements.py feeds --top-def $(POWER_TOP_DEF) --tile-lef $(POWER_TILE_LEF) \
	  --sources $(POWER_SOURCES) --out $(@D)

$(POWER_IR_DIR)/tile/power.rpt: $(POWER_IR_DIR)/feeds/placements.txt $(POWER_RATIO_DIR)/virus/pins.saif \
    flow/power/ir_tile.tcl flow/power/groups.tcl $(POWER_TILE_LAYOUT) $(POWER_TILE_SPEF)
	mkdir -p $(@D)
	IR_LAYOUT=$(POWER_TILE_LAYOUT) IR_SDC=constraints/fvs_tile_func.sdc IR_SPEF=$(POWER_TILE_SPEF) \
	  IR_SAIF=$(POWER_RATIO_DIR)/virus/pins.saif IR_SCOPE=tile_power_tb/dut IR_SRAM_MW=$(POWER_SRAM_MW) \
	  IR_VOLTS=$(POWER_VOLTS) IR_FEEDS=$(POWER_IR_DIR)/feeds IR_OUT=$(@D) IR_POWER_REPORT=$@ \
	  $(POWER_LAYOUT) -threads $(POWER_THREADS) -exit flow/power/ir_tile.tcl > $(@D)/ir.log 2>&1 \
	  || { tail -20 $(@D)/ir.log; exit 1; }
	grep -h '^tile power:' $(@D)/ir.log

$(POWER_TOP_SIM)/pins.saif: $(POWER_CELLS) $(POWER_TOP_NETLIST) tb/fvs_tb.sv tb/fvs_tb_pkg.sv tb/fakeram_256x128.sv \
    tools/power/saif_pins.py
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(POWER_TILE_RTL)) $(abspath tb/fakeram_256x128.sv $(POWER_TOP_NETLIST) \
	  tb/fvs_tb_pkg.sv tb/fvs_tb.sv) > $(@D)/files.f
	cd $(@D) && $(POWER_SIM) sim -f $(abspath $(POWER_CELLS)) -f files.f --top fvs_tb $(POWER_SIM_FLAGS) \
	  +test=virus > window.log 2>&1 || { tail -20 window.log; exit 1; }
	start=$$(awk '/^FIGURE virus_start_ns/ {printf "%d", $$3 * 1000}' $(@D)/window.log); \
	  test -n "$$start" || { echo "top virus: no window in $(@D)/window.log"; exit 1; }; \
	  cd $(@D) && $(POWER_SIM) sim -f $(abspath $(POWER_CELLS)) -f files.f --top fvs_tb $(POWER_SIM_FLAGS) \
	  +test=virus --activity activity.saif --activity-scope fvs_tb.dut --activity-from $$start \
	  > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	grep -h '^FIGURE\|^BENCH' $(@D)/sim.log
	python3 tools/power/saif_pins.py --netlist $(POWER_TOP_NETLIST) --saif $(@D)/activity.saif --scope fvs_tb.dut --out $@

$(POWER_IR_DIR)/top/top_VDD.sp $(POWER_IR_DIR)/top/top_VSS.sp &: $(POWER_IR_DIR)/tile/power.rpt \
    $(POWER_TOP_SIM)/pins.saif flow/power/ir_top.tcl $(POWER_TOP_LAYOUT) $(POWER_TOP_SPEF)
	mkdir -p $(@D)
	IR_TILE_LEF=$(POWER_TILE_LEF) IR_TILE_LIB=$(POWER_TILE_LIB) IR_TILE_MASTER=fvs_tile \
	  IR_TILE_MW=$$(awk '/^power tile / {print $$3 * 1000}' $<) IR_LAYOUT=$(POWER_TOP_LAYOUT) \
	  IR_SDC=constraints/fvs_top_func.sdc IR_SPEF=$(POWER_TOP_SPEF) IR_SAIF=$(POWER_TOP_SIM)/pins.saif \
	  IR_SCOPE=fvs_tb/dut IR_VOLTS=$(POWER_VOLTS) IR_FEEDS=$(POWER_IR_DIR)/feeds IR_OUT=$(@D) \
	  $(POWER_LAYOUT) -threads $(POWER_THREADS) -exit flow/power/ir_top.tcl > $(@D)/ir.log 2>&1 \
	  || { tail -20 $(@D)/ir.log; exit 1; }
	grep -h '^tile power:\|Percentage drop' $(@D)/ir.log

$(POWER_IR_DIR)/top/top_%.raw: $(POWER_IR_DIR)/top/top_%.sp scripts/ir_placements.py
	python3 scripts/ir_placements.py deck --deck $< --raw $@ --out $(@D)/top_$*_op.sp
	$(POWER_SPICE) -b $(@D)/top_$*_op.sp > $(@D)/spice_$*.log 2>&1 || { tail -20 $(@D)/spice_$*.log; exit 1; }

check-ir-placements: $(POWER_IR_DIR)/tile/power.rpt $(POWER_IR_DIR)/top/top_VDD.raw $(POWER_IR_DIR)/top/top_VSS.raw
	ls -l --time-style=+%F\ %T $(POWER_TILE_LAYOUT) $(POWER_TOP_DEF) $(POWER_TOP_LAYOUT) $(POWER_SOURCES)
	python3 scripts/ir_placements.py check --feeds $(POWER_IR_DIR)/feeds --tile $(POWER_IR_DIR)/tile \
	  --top $(POWER_IR_DIR)/top --maps $(POWER_IR_DIR)/maps
	python3 scripts/ir_placements.py sources --feeds $(POWER_IR_DIR)/feeds --tile $(POWER_IR_DIR)/tile \
	  --out $(POWER_IR_DIR)/fvs_tile_feeds.toml --compare $(POWER_TILE_FEEDS)

# The tile's sign-off feeds its rails where the top does at the worst
# placement. The file is committed, since the tile is signed off first, and
# the check above fails when it no longer matches the layouts.
POWER_TILE_FEEDS := signoff/fvs_tile_feeds.toml

tile-feeds: $(POWER_IR_DIR)/tile/power.rpt $(POWER_IR_DIR)/feeds/placements.txt
	python3 scripts/ir_placements.py sources --feeds $(POWER_IR_DIR)/feeds --tile $(POWER_IR_DIR)/tile \
	  --out $(POWER_TILE_FEEDS)

# SLVT SHARE
check-slvt: $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST)
	ls -l --time-style=+%F\ %T $^
	python3 scripts/check_slvt.py fvs_tile=$(POWER_TILE_NETLIST) fvs_top=$(POWER_TOP_NETLIST)

# SELF-TEST
# Each check on a bad input, which it must fail: a made-up netlist with its
# SLVT cells doubled past the limit (the same netlist at the limit passes),
# the two power reports swapped, the top's DEF with no vias from M8 onto the
# tiles' M7 pins, the same DEF with every tile moved 2.5 um east, so that
# the vias miss the tiles' pins, and the tile's sign-off feeds with one moved.
# The units' own cases run first (check-power-units-selftest).
POWER_SELFTEST := $(POWER_DIR)/selftest

power_expect = if $(2) > $(POWER_SELFTEST)/$(1).log 2>&1; then result=0; else result=1; fi; \
  tail -4 $(POWER_SELFTEST)/$(1).log; \
  if [ $$result = $(3) ]; then echo "selftest $(1): as expected"; passed=$$((passed + 1)); \
  else echo "selftest $(1): NOT as expected"; failed=$$((failed + 1)); fi

check-power-selftest: $(POWER_RATIO_DIR)/workload/power.rpt $(POWER_RATIO_DIR)/virus/power.rpt \
    $(POWER_IR_DIR)/tile/power.rpt check-power-units-selftest
	mkdir -p $(POWER_SELFTEST)
	printf ' INVx1_ASAP7_75t_R u%d (.A(a), .Y(b));\n' 1 2 3 4 5 6 7 8 > $(POWER_SELFTEST)/at_limit.v
	printf ' INVx1_ASAP7_75t_L u%d (.A(a), .Y(b));\n' 9 >> $(POWER_SELFTEST)/at_limit.v
	printf ' NAND2xp5_ASAP7_75t_SL s%d (.A(a), .B(a), .Y(b));\n' 1 2 3 >> $(POWER_SELFTEST)/at_limit.v
	cp $(POWER_SELFTEST)/at_limit.v $(POWER_SELFTEST)/slvt_doubled.v
	printf ' NAND2xp5_ASAP7_75t_SL s%d (.A(a), .B(a), .Y(b));\n' 4 5 6 >> $(POWER_SELFTEST)/slvt_doubled.v
	sed '/SHAPE STRIPE ( -\?[0-9]* -\?[0-9]* ) via7_8_/d' $(POWER_TOP_DEF) > $(POWER_SELFTEST)/no_feeds.def
	awk '/ fvs_tile \+ (FIXED|PLACED) / {$$7 += 2500} {print}' $(POWER_TOP_DEF) > $(POWER_SELFTEST)/moved_tiles.def
	sed '0,/\["M7", /s/\["M7", \([0-9.]*\), /["M7", 1\1, /' $(POWER_TILE_FEEDS) > $(POWER_SELFTEST)/moved_feed.toml
	@passed=0; failed=0; \
	$(call power_expect,slvt_at_limit,python3 scripts/check_slvt.py made_up=$(POWER_SELFTEST)/at_limit.v,0); \
	$(call power_expect,slvt_doubled,python3 scripts/check_slvt.py made_up=$(POWER_SELFTEST)/slvt_doubled.v,1); \
	$(call power_expect,ratio_swapped,python3 scripts/power_ratio.py ratio \
	  --workload $(POWER_RATIO_DIR)/virus/power.rpt --virus $(POWER_RATIO_DIR)/workload/power.rpt,1); \
	$(call power_expect,ir_no_feeds,python3 scripts/ir_placements.py feeds --top-def $(POWER_SELFTEST)/no_feeds.def \
	  --tile-lef $(POWER_TILE_LEF) --sources $(POWER_SOURCES) --out $(POWER_SELFTEST)/no_feeds,1); \
	$(call power_expect,feeds_stale,python3 scripts/ir_placements.py sources --feeds $(POWER_IR_DIR)/feeds \
	  --tile $(POWER_IR_DIR)/tile --out $(POWER_SELFTEST)/fvs_tile_feeds.toml --compare $(POWER_SELFTEST)/moved_feed.toml,1); \
	$(call power_expect,ir_moved_tiles,python3 scripts/ir_placements.py feeds --top-def $(POWER_SELFTEST)/moved_tiles.def \
	  --tile-lef $(POWER_TILE_LEF) --sources $(POWER_SOURCES) --out $(POWER_SELFTEST)/moved_tiles,1); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0

# The units as run must pass, and fail against the other run's whole figure
# and with the lanes' instances taken out of the virus's reports.
check-power-units-selftest: $(POWER_UNITS_RUNS) scripts/power_units.py
	mkdir -p $(POWER_SELFTEST)/units_no_lanes
	grep -v '^g_lane' $(POWER_UNITS_DIR)/virus/masters.txt > $(POWER_SELFTEST)/units_no_lanes/masters.txt
	python3 -c 'import json, sys; json.dump([record for record in json.load(open(sys.argv[1])) \
	  if not record["name"].startswith("g_lane")], open(sys.argv[2], "w"))' \
	  $(POWER_UNITS_DIR)/virus/instances.json $(POWER_SELFTEST)/units_no_lanes/instances.json
	@passed=0; failed=0; \
	$(call power_expect,units_whole,python3 scripts/power_units.py --workload $(POWER_UNITS_DIR)/workload \
	  --virus $(POWER_UNITS_DIR)/virus --workload-report $(POWER_RATIO_DIR)/workload/power.rpt \
	  --virus-report $(POWER_RATIO_DIR)/virus/power.rpt,0); \
	$(call power_expect,units_swapped_figure,python3 scripts/power_units.py --workload $(POWER_UNITS_DIR)/workload \
	  --virus $(POWER_UNITS_DIR)/virus --workload-report $(POWER_RATIO_DIR)/virus/power.rpt \
	  --virus-report $(POWER_RATIO_DIR)/virus/power.rpt,1); \
	$(call power_expect,units_no_lanes,python3 scripts/power_units.py --workload $(POWER_UNITS_DIR)/workload \
	  --virus $(POWER_SELFTEST)/units_no_lanes --workload-report $(POWER_RATIO_DIR)/workload/power.rpt \
	  --virus-report $(POWER_RATIO_DIR)/virus/power.rpt,1); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0
