SYNTHESIS ?= gatesyn
EQCHECK ?= eqcheck
TILE_DIR ?= build/fvs_tile
TOP_DIR ?= build/fvs_top

EQ_DIR ?= build/eq
EQ_THREADS ?= 3
EQ_TILE_NETLIST ?= $(TILE_DIR)/final.v
EQ_TILE_STAGES ?= $(TILE_DIR)/synth/stages
EQ_TOP_NETLIST ?= $(TOP_DIR)/final.v
EQ_TOP_STAGES ?= $(TOP_DIR)/synth/stages
EQ_TILE_VIEW ?= $(abspath $(TILE_DIR)/views/fvs_tile_slow.lib)

EQ_TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fvs_tile.json"))["files"]))')
EQ_TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fvs_top.json"))["files"]))')

# LIBRARIES
# The slow corner's cells, as synthesis reads them; any corner has the same
# functions.
EQ_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(EQ_LIBERTY_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
EQ_SRAM_LIB := $(EQ_LIBERTY_DIR)/fakeram_256x128.lib

.PHONY: check-eq-tile check-eq-top check-eq-selftest

# INPUTS OF A JOB
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so each job runs in the real folder behind build/eq/NAME and reads
# its inputs from in/ below it. The netlist's copy lacks the scan outputs,
# which the reference leaves out too. The stages of the synthesis run that
# made the netlist guide the search.
eq_inputs = test -f $(6)/ladder.txt || { echo "eq: no stages in $(6); synthesis writes them with synthesize -stages"; exit 1; }; \
  rm -rf $(EQ_DIR)/$(1) && mkdir -p $(EQ_DIR)/$(1)/in && \
  $(SYNTHESIS) ref --top $(2) $(addprefix --lib ,$(4)) --remove-port scan_out \
    --findings $(EQ_DIR)/$(1)/in/ref.findings -o $(EQ_DIR)/$(1)/in/ref.v $(5) \
    > $(EQ_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/$(1)/ref.log; exit 1; }; \
  python3 tools/eqcheck/drop_ports.py $(3) --module $(2) --port scan_out -o $(EQ_DIR)/$(1)/in/net.v && \
  cp -r $(6) $(EQ_DIR)/$(1)/in/stages && \
  { cat tools/eqcheck/$(2).yaml; echo "liberty_files:"; \
    for lib in $(realpath $(4)); do echo "  - '$$lib'"; done; \
    echo "threads: $(EQ_THREADS)"; } > $(EQ_DIR)/$(1)/job.yaml

# A RUN
# Only exit 0 passes. Fill and tap cells have no function and are dropped,
# and the run fails if the count of dropped instances is not theirs.
eq_run = cd "$$(realpath $(EQ_DIR)/$(1))" && { $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }; \
  grep -h 'Verdict' run.log || tail -20 run.log; \
  echo "eq $(1): exit $$(cat exit_code)"

eq_dropped = fill=$$(grep -c '^ *\(FILLER\|TAPCELL\)[A-Za-z0-9_]* ' $(2)); \
  dropped=$$(sed -n 's/.*instances dropped: \([0-9]*\) in the golden, \([0-9]*\) in the candidate.*/\1 \2/p' \
    $(EQ_DIR)/$(1)/run.log | head -1); \
  echo "eq $(1): instances dropped (golden, netlist) $${dropped:-0 0}, fill and tap cells $$fill"; \
  [ "$${dropped:-0 0}" = "0 $$fill" ]

# TILE
# The routed, scan-stitched tile against its RTL, with the SRAMs compared at
# their pins.
check-eq-tile: $(EQ_TILE_NETLIST) tools/eqcheck/fvs_tile.yaml \
    tools/eqcheck/drop_ports.py $(EQ_TILE_RTL)
	$(call eq_inputs,tile,fvs_tile,$(EQ_TILE_NETLIST),$(EQ_CELL_LIBS) $(EQ_SRAM_LIB),$(EQ_TILE_RTL),$(EQ_TILE_STAGES))
	$(call eq_run,tile)
	test "$$(cat $(EQ_DIR)/tile/exit_code)" = 0
	$(call eq_dropped,tile,$(EQ_TILE_NETLIST))

# TOP
# The routed top against its RTL, with the six tiles as cells of their
# Liberty view, so compared at their pins.
check-eq-top: $(EQ_TOP_NETLIST) $(EQ_TILE_VIEW) tools/eqcheck/fvs_top.yaml \
    tools/eqcheck/drop_ports.py $(EQ_TOP_RTL)
	$(call eq_inputs,top,fvs_top,$(EQ_TOP_NETLIST),$(EQ_CELL_LIBS) $(EQ_TILE_VIEW),$(EQ_TOP_RTL),$(EQ_TOP_STAGES))
	$(call eq_run,top)
	test "$$(cat $(EQ_DIR)/top/exit_code)" = 0
	$(call eq_dropped,top,$(EQ_TOP_NETLIST))

# SELF-TEST
# The tile's job on a copy of its netlist in which one AND2 is an OR2. It
# passes only if eqcheck finds the difference (exit 1); no answer (exit 2)
# does not count.
check-eq-selftest: $(EQ_TILE_NETLIST) tools/eqcheck/fvs_tile.yaml \
    tools/eqcheck/drop_ports.py tools/eqcheck/change_gate.py $(EQ_TILE_RTL)
	$(call eq_inputs,selftest,fvs_tile,$(EQ_TILE_NETLIST),$(EQ_CELL_LIBS) $(EQ_SRAM_LIB),$(EQ_TILE_RTL),$(EQ_TILE_STAGES))
	python3 tools/eqcheck/change_gate.py $(EQ_DIR)/selftest/in/net.v --cell AND2x2 --into OR2x2 \
	  -o $(EQ_DIR)/selftest/in/net.v
	$(call eq_run,selftest)
	grep -h 'diagnosis' $(EQ_DIR)/selftest/run.log | head -5 || true
	test "$$(cat $(EQ_DIR)/selftest/exit_code)" = 1
