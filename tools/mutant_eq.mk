MUTANT ?= mutant
MUTANT_RTL ?= $(error MUTANT_RTL must name the copy of rtl/ with the mutation)
MUTANT_DIR ?= $(EQ_DIR)/synth_$(MUTANT)
MUTANT_THREADS ?= 4
MUTANT_CONSTANTS ?= scan_en: 0
MUTANT_RESET_CYCLES ?=
MUTANT_UNSET ?=

MUTANT_SOURCES = $(patsubst rtl/%,$(MUTANT_RTL)/%,$(EQ_TILE_RTL))

.PHONY: check-eq-mutant

# SYNTHESIS OF THE MUTANT
# MUTANT_RTL is a copy of rtl/ with the one change applied.
$(MUTANT_DIR)/synth/fvs_tile.v: $(MUTANT_SOURCES) tools/fvs_tile_synth.tcl tools/eqcheck/mutant_synth.tcl
	mkdir -p $(@D)
	MUTANT_THREADS=$(MUTANT_THREADS) $(SYNTHESIS) tools/eqcheck/mutant_synth.tcl $(@D) $(MUTANT_SOURCES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep 'FLOW-040' $(@D)/synth.log

# PROOF
# The mutant's netlist against the unmutated RTL, with the tile's job and the
# stages of the mutant's own synthesis run. MUTANT_CONSTANTS replaces the
# job's constants (test_mode: 0 for a mutant of the scan path), and
# MUTANT_RESET_CYCLES, when given, holds core_rst_n low for so many cycles
# before the comparison starts. MUTANT_UNSET sets unset_registers, what the
# registers that no reset sets may power up as. Only exit 0 is a proof. Run
# it with this file after the Makefile, for example
#   make -f Makefile -f tools/mutant_eq.mk check-eq-mutant MUTANT=top22 \
#     MUTANT_RTL=build/mutants/top22/rtl EQ_DIR=build/mutants/eq EQ_THREADS=4
check-eq-mutant: $(MUTANT_DIR)/synth/fvs_tile.v tools/eqcheck/fvs_tile.yaml tools/eqcheck/drop_ports.py
	$(call eq_inputs,mutant_$(MUTANT),fvs_tile,$<,$(EQ_CELL_LIBS) $(EQ_SRAM_LIB),$(EQ_TILE_RTL),$(MUTANT_DIR)/synth/stages)
	sed -i 's/^constants: .*/constants: {$(MUTANT_CONSTANTS)}/' $(EQ_DIR)/mutant_$(MUTANT)/job.yaml
	$(if $(MUTANT_RESET_CYCLES),printf 'reset: {core_rst_n: 0}\nreset_cycles: %s\n' $(MUTANT_RESET_CYCLES) >> $(EQ_DIR)/mutant_$(MUTANT)/job.yaml)
	$(if $(MUTANT_UNSET),echo 'unset_registers: $(MUTANT_UNSET)' >> $(EQ_DIR)/mutant_$(MUTANT)/job.yaml)
	grep -H '^constants\|^threads\|^reset\|^unset' $(EQ_DIR)/mutant_$(MUTANT)/job.yaml
	started=$$(date +%s); $(call eq_run,mutant_$(MUTANT)); \
	  echo "eq mutant_$(MUTANT): $$(( $$(date +%s) - started )) s"
	test "$$(cat $(EQ_DIR)/mutant_$(MUTANT)/exit_code)" = 0

# ONE UNIT
# A mutant inside a unit that the tile proof cannot settle, proved on the unit
# alone: the mutated copy's unit, synthesized, against the unmutated RTL, with
# the unit's own job in tools/eqcheck/UNIT.yaml. fp_add is the adder with its
# leading-zero count. rcp_sqrt_issue is the shared unit behind the tile's
# issue register, compared from the end of a reset of UNIT_RESET_CYCLES.
#   make -f Makefile -f tools/mutant_eq.mk check-eq-unit-mutant UNIT=fp_add \
#     MUTANT=top22 MUTANT_RTL=build/mutants/top22/rtl EQ_DIR=build/mutants/eq
UNIT ?= fp_add
UNIT_RESET_CYCLES ?= 19
UNIT_RTL.fp_add = rtl/fvs_pkg.sv rtl/fp_lzc.sv rtl/fp_add.sv
UNIT_RTL.rcp_sqrt_issue = rtl/fvs_pkg.sv rtl/rcp_sqrt_step.sv rtl/rcp_sqrt.sv
UNIT_HARNESS.rcp_sqrt_issue = tools/eqcheck/rcp_sqrt_issue.sv
UNIT_REF = $(UNIT_RTL.$(UNIT)) $(UNIT_HARNESS.$(UNIT))
UNIT_SOURCES = $(patsubst rtl/%,$(MUTANT_RTL)/%,$(UNIT_RTL.$(UNIT))) $(UNIT_HARNESS.$(UNIT))
UNIT_JOB = $(EQ_DIR)/$(UNIT)_$(MUTANT)
UNIT_SYNTH = $(EQ_DIR)/synth_$(UNIT)_$(MUTANT)

.PHONY: check-eq-unit-mutant

$(UNIT_SYNTH)/$(UNIT).v: $(UNIT_SOURCES) tools/eqcheck/unit_synth.tcl
	mkdir -p $(@D)
	$(SYNTHESIS) tools/eqcheck/unit_synth.tcl $(@D) $(UNIT) $(UNIT_SOURCES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

check-eq-unit-mutant: $(UNIT_SYNTH)/$(UNIT).v tools/eqcheck/$(UNIT).yaml
	rm -rf $(UNIT_JOB) && mkdir -p $(UNIT_JOB)/in
	$(SYNTHESIS) ref --top $(UNIT) $(addprefix --lib ,$(EQ_CELL_LIBS)) --findings $(UNIT_JOB)/in/ref.findings \
	  -o $(UNIT_JOB)/in/ref.v $(UNIT_REF) > $(UNIT_JOB)/ref.log 2>&1 || { tail -20 $(UNIT_JOB)/ref.log; exit 1; }
	cp $< $(UNIT_JOB)/in/net.v
	cp -r $(UNIT_SYNTH)/stages $(UNIT_JOB)/in/stages
	{ cat tools/eqcheck/$(UNIT).yaml; echo "liberty_files:"; \
	  for lib in $(realpath $(EQ_CELL_LIBS)); do echo "  - '$$lib'"; done; \
	  if grep -q '^mode: reset' tools/eqcheck/$(UNIT).yaml; then \
	    echo "reset: {rst_n: 0}"; echo "reset_cycles: $(UNIT_RESET_CYCLES)"; fi; \
	  echo "threads: $(EQ_THREADS)"; } > $(UNIT_JOB)/job.yaml
	grep -H '^mode\|^reset\|^threads' $(UNIT_JOB)/job.yaml
	started=$$(date +%s); $(call eq_run,$(UNIT)_$(MUTANT)); \
	  echo "eq $(UNIT)_$(MUTANT): $$(( $$(date +%s) - started )) s"
	test "$$(cat $(UNIT_JOB)/exit_code)" = 0
