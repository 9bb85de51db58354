include tools/flow.mk
include tools/top.mk
include tools/gatesim.mk
include tools/power.mk
include tools/flat.mk
include tools/eq.mk
include tools/handoff.mk
include tools/eco.mk

.PHONY: synth-tile place-tile cts-tile route-tile views-tile gds-tile pictures-tile \
  check-tile-floorplan check-tile-routed check-tile-scan clean

synth-tile: $(TILE_NETLIST)

place-tile: $(TILE_DIR)/3_place.def

cts-tile: $(TILE_DIR)/4_cts.odb

route-tile: $(TILE_DIR)/final.def

views-tile: $(TILE_VIEWS) $(TILE_DIR)/views/fakeram_256x128_power.lib

gds-tile: $(TILE_DIR)/final.gds

pictures-tile: runs/fvs_tile_placed.png runs/fvs_tile_routed.png

check-tile-floorplan: $(TILE_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $<

check-tile-routed: $(TILE_DIR)/final.def
	python3 scripts/check_floorplan.py --def $<

check-tile-scan: $(TILE_DIR)/final.def $(TILE_DIR)/scan_chains.txt
	python3 scripts/check_scan_chains.py --def $< --chains $(TILE_DIR)/scan_chains.txt

clean:
	rm -rf $(TILE_DIR)

# SRAM POWER VIEW
# A run-time copy of the SRAM's Liberty without internal power, for the
# sign-off's power and IR analysis, which adds 3.5 mW a macro instead.
$(TILE_DIR)/views/fakeram_256x128_power.lib: scripts/sram_power_view.py $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
	python3 $^ $@

# SIGN-OFF
# Release 1.1 is the functional ECO of release 1.0 (tools/eco.mk): the 1.0
# flow builds both levels, the ECO patches the routed tile and lays the
# patched top out again in build/eco, and sign-off judges the ECO's
# configurations, the tile first, since the top reads its views and its run's
# power. The 1.0 configurations stay runnable as signoff-1.0.
.PHONY: signoff signoff-tile signoff-top signoff-1.0 signoff-tile-eco signoff-top-eco own-checks-eco

# Every level to GDS, the ECOs, their sign-off, and then the project's own
# checks on the ECO'd layouts.
signoff:
	$(MAKE) signoff-tile-eco
	$(MAKE) signoff-top-eco
	$(MAKE) own-checks-eco

# SIGNOFF_ARGS adds options to every run, such as --release or --record.
SIGNOFF_ARGS ?=

signoff-tile: route-tile views-tile gds-tile
	signoff run signoff/fvs_tile.toml -j 8 $(SIGNOFF_ARGS)

signoff-top: route-top gds-top top-power-sources
	signoff run signoff/fvs_top.toml -j 8 $(SIGNOFF_ARGS)

signoff-1.0:
	$(MAKE) signoff-tile
	$(MAKE) signoff-top
	$(MAKE) $(OWN_CHECKS) check-eq-tile check-eq-top

signoff-tile-eco: eco-tile
	signoff run signoff/fvs_tile_eco.toml -j 8 $(SIGNOFF_ARGS)

signoff-top-eco: eco-top
	signoff run signoff/fvs_top_eco.toml -j 8 $(SIGNOFF_ARGS)

# OWN CHECKS
# The same scripts as for release 1.0, pointed at the ECO's folders and the
# patched RTL through their own variables, so that no rule of the 1.0 flow is
# bound to an ECO folder. Each keeps its work in build/eco.
OWN_CHECKS := check-scan-shift check-reset-x check-mbist-netlist check-virus-ratio report-power-units \
  check-ir-placements check-slvt check-flat-timing

eco_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/designs/$(1).json"))["files"]))')

ECO_CHECK_VARS = GATESIM_INPUTS="--tile-netlist $(ECO_TILE_DIR)/final.v --tile-chains $(ECO_TILE_DIR)/scan_chains.txt \
    --top-netlist $(ECO_TOP_DIR)/final.v --top-chains $(ECO_TOP_DIR)/scan_chains.txt --levels tile,top --build build/eco/gatesim" \
  POWER_TILE_DIR=$(ECO_TILE_DIR) POWER_TOP_DIR=$(ECO_TOP_DIR) POWER_DIR=build/eco/power POWER_TILE_RTL="$(call eco_rtl,fvs_tile)" \
  FLAT_DIR=build/eco/flat FLAT_TOP_NETLIST=$(ECO_TOP_DIR)/final.v FLAT_TILE_NETLIST=$(ECO_TILE_DIR)/final.v \
  FLAT_TOP_SPEF=$(ECO_TOP_DIR)/final.spef FLAT_TILE_SPEF=$(ECO_TILE_DIR)/final.spef

own-checks-eco: eco-top
	$(MAKE) $(ECO_CHECK_VARS) $(OWN_CHECKS) check-eq-tile-eco check-eq-top-eco

# The ECO'd tile's SRAM view for power, as for the release's tile.
$(ECO_TILE_DIR)/views/fakeram_256x128_power.lib: scripts/sram_power_view.py $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
	python3 $^ $@

# ROUTER DRC GATE
# Every detailed-routing and final stage reads its DRC report through
# scripts/check_drc_report.py. The self-test judges built reports: one
# violation must fail, and pass only when signoff/pending lists it.
.PHONY: check-drc-gate-self-test

check-drc-gate-self-test:
	python3 scripts/check_drc_report.py --self-test

# OTHER LANE COUNTS
# Short tile simulations at LANES = 2 and LANES = 3, outside the sign-off
# bench: each generates its schedule, builds the tile with LANES overridden
# and runs its cases against the model.
.PHONY: check-lanes2 check-lanes3 check-schedule-files

check-lanes2:
	python3 tests/tile/run.py --lanes 2 --build build/lanes

check-lanes3:
	python3 tests/tile/run.py --lanes 3 --build build/lanes

# The committed lane ROM and slot tables against their generator at the
# package's lane count.
check-schedule-files:
	rm -rf build/schedule_files
	python3 model/schedule.py --out build/schedule_files
	for file in lane_rom_pkg.sv lane_rom.sv tile_seq_slots.sv; do \
	  cmp build/schedule_files/$$file rtl/$$file || exit 1; \
	done

# MUTANT PROOFS
# Surviving mutants that no port shows, proved equivalent on their own unit
# (runs/mutants_1_1.rst), on the frozen RTL and on the patched copy. The
# self-test drops the assumption that each miter rests on, and must fail.
.PHONY: check-mutant-proofs check-mutant-proofs-self-test

check-mutant-proofs: $(ECO_SRC)/designs/fvs_tile.json
	python3 tests/formal/run.py
	python3 tests/formal/run.py --rtl $(ECO_SRC)/rtl --build build/formal_eco

check-mutant-proofs-self-test: $(ECO_SRC)/designs/fvs_tile.json
	python3 tests/formal/run.py --bad
	python3 tests/formal/run.py --bad --rtl $(ECO_SRC)/rtl --build build/formal_eco

# The surroundings that the proofs of tile 101 and 103 assume, checked in
# every tile through the twelve bench runs, on both sources. The self-test
# breaks each one in a copy of the RTL, and the check must fire.
.PHONY: check-proof-assumptions check-proof-assumptions-self-test

check-proof-assumptions: $(ECO_SRC)/designs/fvs_tile.json
	python3 tests/formal/check_assumptions.py

check-proof-assumptions-self-test: $(ECO_SRC)/designs/fvs_tile.json
	python3 tests/formal/check_assumptions.py --self-test

# The same surroundings proved on the RTL that produces them, unbounded, on
# both sources. The self-test breaks each property in a copy, and every break
# must give a counterexample.
.PHONY: check-surrounding-proofs check-surrounding-proofs-self-test

check-surrounding-proofs: $(ECO_SRC)/designs/fvs_tile.json
	python3 tests/formal/prove_surroundings.py
	python3 tests/formal/prove_surroundings.py --rtl $(ECO_SRC)/rtl --build build/surroundings_eco

check-surrounding-proofs-self-test: $(ECO_SRC)/designs/fvs_tile.json
	python3 tests/formal/prove_surroundings.py --bad
	python3 tests/formal/prove_surroundings.py --bad --rtl $(ECO_SRC)/rtl --build build/surroundings_eco

# RELEASE 1.1 SOURCES
# The frozen RTL with release 1.1's patches only. The fault runs of release
# 1.2 must fail on it and pass on the patched copy.
RELEASE_1_1_PATCHES := $(addprefix eco/,10-recovery-runs.patch 20-tile-wave-maxima.patch 21-run-end.patch \
  22-boundary-discard.patch 23-array-bounds.patch 24-tile-ghost-versions.patch 25-speed-pass-hold.patch)
RELEASE_1_1_SRC := build/release_1_1/src
.PHONY: release-1.1-src

$(eval $(call content_rule,release_1_1_src,scripts/eco_copy.py $(RELEASE_1_1_PATCHES) $(ECO_COPIED)))

release-1.1-src: $(RELEASE_1_1_SRC)/designs/fvs_top.json

$(RELEASE_1_1_SRC)/designs/fvs_top.json: $(call content,release_1_1_src)
	python3 scripts/eco_copy.py --out $(RELEASE_1_1_SRC) $(RELEASE_1_1_PATCHES)

# RELEASE 1.2 SOURCES
# The frozen RTL with release 1.2's patches only. The fault runs of release
# 1.3 must fail on it and pass on the patched copy.
RELEASE_1_2_PATCHES := $(RELEASE_1_1_PATCHES) $(addprefix eco/,26-start-behind-tile-access.patch \
  27-bist-after-tile-writes.patch 28-row-write-length.patch 30-dt-before-first-stage.patch 31-flags-by-stage.patch \
  32-run-steps-latch.patch 33-speed-words-hold.patch 34-ghost-writer-idle.patch 35-unused-end-ghosts.patch \
  36-shared-ghost-release.patch 37-stall-count-step.patch 38-host-out-load.patch)
RELEASE_1_2_SRC := build/release_1_2/src
.PHONY: release-1.2-src

$(eval $(call content_rule,release_1_2_src,scripts/eco_copy.py $(RELEASE_1_2_PATCHES) $(ECO_COPIED)))

release-1.2-src: $(RELEASE_1_2_SRC)/designs/fvs_top.json

$(RELEASE_1_2_SRC)/designs/fvs_top.json: $(call content,release_1_2_src)
	python3 scripts/eco_copy.py --out $(RELEASE_1_2_SRC) $(RELEASE_1_2_PATCHES)

# RELEASE 1.3 SOURCES
# The frozen RTL with release 1.3's patches only. The fault runs of release
# 1.4 must fail on it and pass on the patched copy.
RELEASE_1_3_PATCHES := $(RELEASE_1_2_PATCHES) $(addprefix eco/,39-runner-layout-reset.patch \
  40-discard-stream-order.patch)
RELEASE_1_3_SRC := build/release_1_3/src
.PHONY: release-1.3-src

$(eval $(call content_rule,release_1_3_src,scripts/eco_copy.py $(RELEASE_1_3_PATCHES) $(ECO_COPIED)))

release-1.3-src: $(RELEASE_1_3_SRC)/designs/fvs_top.json

$(RELEASE_1_3_SRC)/designs/fvs_top.json: $(call content,release_1_3_src)
	python3 scripts/eco_copy.py --out $(RELEASE_1_3_SRC) $(RELEASE_1_3_PATCHES)

# A BIST packet or a tile register write right behind a SPEED write, in the
# top-level testbench on both sources. The frozen RTL must show the fault in
# every committed case, and the patched copy in none.
.PHONY: check-speed-bist-hazard

check-speed-bist-hazard: $(ECO_SRC)/designs/fvs_tile.json
	python3 tests/hazards/run.py

# Faults of release 1.1 in the top-level testbench: a host STEPS write during
# a run (tests/steps_write), faults at the top's ports (tests/port_faults)
# and faults of step ends, tiles and the output port (tests/step_faults).
# Every case must show its fault on release 1.1 and pass on the patched copy.
.PHONY: check-steps-write check-port-faults check-step-faults

check-steps-write: $(ECO_SRC)/designs/fvs_tile.json $(RELEASE_1_1_SRC)/designs/fvs_top.json
	python3 tests/steps_write/run.py --faulty $(RELEASE_1_1_SRC) --fixed $(ECO_SRC)

check-port-faults: $(ECO_SRC)/designs/fvs_tile.json $(RELEASE_1_1_SRC)/designs/fvs_top.json
	python3 tests/port_faults/run.py --faulty $(RELEASE_1_1_SRC) --fixed $(ECO_SRC)

check-step-faults: $(ECO_SRC)/designs/fvs_tile.json $(RELEASE_1_1_SRC)/designs/fvs_top.json
	python3 tests/step_faults/run.py --faulty $(RELEASE_1_1_SRC) --fixed $(ECO_SRC)

# Faults of release 1.2 after a core reset and in the recovery's SPEED write
# (tests/restart_faults). Every case must show its fault on release 1.2 and
# pass on the patched copy.
.PHONY: check-restart-faults

check-restart-faults: $(ECO_SRC)/designs/fvs_tile.json $(RELEASE_1_2_SRC)/designs/fvs_top.json
	python3 tests/restart_faults/run.py --faulty $(RELEASE_1_2_SRC) --fixed $(ECO_SRC)

# The fault of release 1.3 at the meeting face of two and three lanes
# (tests/meeting_faults). Every fault case must show it on release 1.3 and
# pass on the patched copy.
.PHONY: check-meeting-faults

check-meeting-faults: $(ECO_SRC)/designs/fvs_tile.json $(RELEASE_1_3_SRC)/designs/fvs_top.json
	python3 tests/meeting_faults/run.py --faulty $(RELEASE_1_3_SRC) --fixed $(ECO_SRC)

# MUTANTS THAT THE TILE BENCH KILLS
# Sign-off's surviving mutants that a case or checker of the tile bench kills,
# applied by hand to a copy of the frozen RTL and of the patched copy. Each
# must fail its case, which the unmutated RTL passes (runs/mutants_1_1.rst).
.PHONY: check-tile-mutants

check-tile-mutants: $(ECO_SRC)/designs/fvs_tile.json
	python3 tests/tile/mutants.py
	python3 tests/tile/mutants.py --rtl $(ECO_SRC)/rtl --build build/tile_mutants_eco

# PROJECT CHECKS
.PHONY: check

check:
	python3 scripts/ci_checks.py
