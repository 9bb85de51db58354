MUTANT ?= mutant
MUTANT_RTL ?= $(error MUTANT_RTL must name the copy of rtl/ with the mutation)
MUTANT_DIR ?= $(EQ_DIR)/synth_$(MUTANT)
MUTANT_THREADS ?= 4
MUTANT_CONSTANTS ?= scan_en: 0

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
# job's constants (test_mode: 0 for a mutant of the scan path). Only exit 0 is
# a proof. Run it with this file after the Makefile, for example
#   make -f Makefile -f tools/mutant_eq.mk check-eq-mutant MUTANT=top22 \
#     MUTANT_RTL=build/mutants/top22/rtl EQ_DIR=build/mutants/eq EQ_THREADS=4
check-eq-mutant: $(MUTANT_DIR)/synth/fvs_tile.v tools/eqcheck/fvs_tile.yaml tools/eqcheck/drop_ports.py
	$(call eq_inputs,mutant_$(MUTANT),fvs_tile,$<,$(EQ_CELL_LIBS) $(EQ_SRAM_LIB),$(EQ_TILE_RTL),$(MUTANT_DIR)/synth/stages)
	sed -i 's/^constants: .*/constants: {$(MUTANT_CONSTANTS)}/' $(EQ_DIR)/mutant_$(MUTANT)/job.yaml
	grep -H '^constants\|^threads' $(EQ_DIR)/mutant_$(MUTANT)/job.yaml
	started=$$(date +%s); $(call eq_run,mutant_$(MUTANT)); \
	  echo "eq mutant_$(MUTANT): $$(( $$(date +%s) - started )) s"
	test "$$(cat $(EQ_DIR)/mutant_$(MUTANT)/exit_code)" = 0
