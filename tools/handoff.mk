LAYOUT ?= laypnr
HANDOFF_STA ?= sta
HANDOFF_OPENROAD ?= openroad
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Release 1.1 hands off the ECO's databases (eco.mk).
HANDOFF_TILE_DIR ?= build/eco/fvs_tile
HANDOFF_TOP_DIR ?= build/eco/fvs_top
HANDOFF_DIR ?= build/handoff
HANDOFF_SIGNOFF_DIR ?= build/signoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow fast typical

# SOURCES
# The signed-off databases, named by their full path so that no rule of the
# tile's or the top's flow matches them and a hand-off never starts a layout
# stage.
handoff_tile_source := $(abspath $(HANDOFF_TILE_DIR))
handoff_top_source := $(abspath $(HANDOFF_TOP_DIR))
handoff_tile := $(HANDOFF_DIR)/fvs_tile
handoff_top := $(HANDOFF_DIR)/fvs_top

handoff_tile_libs := $(foreach corner,$(HANDOFF_CORNERS),$(handoff_tile)/fvs_tile_$(corner).lib)
handoff_top_libs := $(foreach corner,$(HANDOFF_CORNERS),$(handoff_top)/fvs_top_$(corner).lib)
handoff_tile_sdc := $(foreach mode,func shift common,$(handoff_tile)/constraints/fvs_tile_$(mode).sdc)
handoff_top_sdc := $(foreach mode,func shift common,$(handoff_top)/constraints/fvs_top_$(mode).sdc)
handoff_reports := $(HANDOFF_DIR)/reports/fvs_tile_6_final_slack.rpt $(HANDOFF_DIR)/reports/fvs_top_6_final_slack.rpt

HANDOFF_FILES := $(handoff_tile)/fvs_tile.gds $(handoff_tile)/fvs_tile.lef $(handoff_tile_libs) \
  $(handoff_tile)/fvs_tile.v $(handoff_tile)/fvs_tile.spef $(handoff_tile_sdc) \
  $(handoff_top)/fvs_top.gds $(handoff_top)/fvs_top.lef $(handoff_top)/fvs_top_bumps.csv $(handoff_top_libs) \
  $(handoff_top)/fvs_top.v $(handoff_top)/fvs_top.spef $(handoff_top_sdc)

.PHONY: handoff check-handoff check-handoff-self-test

handoff: $(HANDOFF_DIR)/manifest.csv

# COPIES
# The flow's own files where they are the signed-off ones: both GDS, the
# tile's abstract and timing views, the final netlists and SPEF, the SDC of
# each mode and the final slack reports that the read-back is held to.
define handoff_copy
$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copy,$(handoff_tile)/fvs_tile.gds,$(handoff_tile_source)/final.gds))
$(eval $(call handoff_copy,$(handoff_tile)/fvs_tile.lef,$(handoff_tile_source)/views/fvs_tile.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(handoff_tile)/fvs_tile_$(corner).lib,\
  $(handoff_tile_source)/views/fvs_tile_$(corner).lib)))
$(eval $(call handoff_copy,$(handoff_tile)/fvs_tile.v,$(handoff_tile_source)/final.v))
$(eval $(call handoff_copy,$(handoff_tile)/fvs_tile.spef,$(handoff_tile_source)/final.spef))
$(eval $(call handoff_copy,$(handoff_top)/fvs_top.gds,$(handoff_top_source)/final.gds))
$(eval $(call handoff_copy,$(handoff_top)/fvs_top.v,$(handoff_top_source)/final.v))
$(eval $(call handoff_copy,$(handoff_top)/fvs_top.spef,$(handoff_top_source)/final.spef))
$(foreach level,fvs_tile fvs_top,$(foreach mode,func shift common,$(eval $(call handoff_copy,\
  $(HANDOFF_DIR)/$(level)/constraints/$(level)_$(mode).sdc,constraints/$(level)_$(mode).sdc))))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/reports/fvs_tile_6_final_slack.rpt,$(handoff_tile_source)/reports/6_final_slack.rpt))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/reports/fvs_top_6_final_slack.rpt,$(handoff_top_source)/reports/6_final_slack.rpt))

# TOP'S VIEWS
# The abstract and the bump list in one session, then each corner's timing
# model in a session of its own, from the top's final DEF and SPEF and the
# tile's views as handed off.
handoff_session = mkdir -p $(HANDOFF_DIR)/logs && HANDOFF_TOP_DIR=$(handoff_top_source) \
  HANDOFF_TILE_LEF=$(handoff_tile)/fvs_tile.lef HANDOFF_TILE_VIEWS=$(handoff_tile) HANDOFF_VIEWS=$(handoff_top) \
  HANDOFF_REPORTS=$(HANDOFF_DIR)/reports HANDOFF_THREADS=$(HANDOFF_THREADS) \
  $(LAYOUT) -exit $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }

$(handoff_top)/fvs_top.lef $(handoff_top)/fvs_top_bumps.csv &: flow/handoff/top_abstract.tcl flow/top/settings.tcl \
    $(handoff_top_source)/final.def $(handoff_tile)/fvs_tile.lef
	$(call handoff_session,top_abstract,flow/handoff/top_abstract.tcl)
	grep '^bumps:' $(HANDOFF_DIR)/logs/top_abstract.log

$(handoff_top_libs) &: flow/handoff/top_views.tcl flow/common/libraries.tcl $(handoff_top_source)/final.def \
    $(handoff_top_source)/final.spef $(handoff_tile)/fvs_tile.lef $(handoff_tile_libs) \
    constraints/fvs_top_flow.sdc constraints/fvs_top_func.sdc constraints/fvs_top_common.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  export VIEW_CORNER=$$corner; $(call handoff_session,top_views_$$corner,flow/handoff/top_views.tcl); \
	  grep '^views:' $(HANDOFF_DIR)/logs/top_views_$$corner.log; \
	done

# MANIFEST
# Rewritten on every call, since the commit and the state of the tree are
# part of it. Each file names the file whose SHA-256 a sign-off run must have
# read: itself, or the final DEF that it was written with.
handoff_entry = --file $(patsubst $(HANDOFF_DIR)/%,%,$(1)) $(2) $(3) '$(4)'
handoff_tile_def := $(HANDOFF_TILE_DIR)/final.def
handoff_top_def := $(HANDOFF_TOP_DIR)/final.def
handoff_common_note := sourced by the mode files; sign-off hashes those alone
handoff_entries := \
  $(call handoff_entry,$(handoff_tile)/fvs_tile.gds,$(HANDOFF_TILE_DIR)/final.gds,-,-) \
  $(call handoff_entry,$(handoff_tile)/fvs_tile.lef,$(HANDOFF_TILE_DIR)/views/fvs_tile.lef,-,-) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,$(handoff_tile)/fvs_tile_$(corner).lib,\
    $(HANDOFF_TILE_DIR)/views/fvs_tile_$(corner).lib,-,-)) \
  $(call handoff_entry,$(handoff_tile)/fvs_tile.v,$(HANDOFF_TILE_DIR)/final.v,$(handoff_tile_def),written with final.def) \
  $(call handoff_entry,$(handoff_tile)/fvs_tile.spef,$(HANDOFF_TILE_DIR)/final.spef,$(handoff_tile_def),extracted from final.def) \
  $(call handoff_entry,$(handoff_top)/fvs_top.gds,$(HANDOFF_TOP_DIR)/final.gds,-,-) \
  $(call handoff_entry,$(handoff_top)/fvs_top.lef,flow/handoff/top_abstract.tcl,$(handoff_top_def),written from final.def) \
  $(call handoff_entry,$(handoff_top)/fvs_top_bumps.csv,flow/handoff/top_abstract.tcl,$(handoff_top_def),written from final.def) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,$(handoff_top)/fvs_top_$(corner).lib,\
    flow/handoff/top_views.tcl,$(handoff_top_def),written from final.def and final.spef with the $(corner) tile view)) \
  $(call handoff_entry,$(handoff_top)/fvs_top.v,$(HANDOFF_TOP_DIR)/final.v,$(handoff_top_def),written with final.def) \
  $(call handoff_entry,$(handoff_top)/fvs_top.spef,$(HANDOFF_TOP_DIR)/final.spef,$(handoff_top_def),extracted from final.def) \
  $(foreach level,fvs_tile fvs_top,$(foreach mode,func shift,$(call handoff_entry,\
    $(HANDOFF_DIR)/$(level)/constraints/$(level)_$(mode).sdc,constraints/$(level)_$(mode).sdc,-,-)) \
    $(call handoff_entry,$(HANDOFF_DIR)/$(level)/constraints/$(level)_common.sdc,constraints/$(level)_common.sdc,-,\
      $(handoff_common_note)))

$(HANDOFF_DIR)/manifest.csv: scripts/handoff_manifest.py $(HANDOFF_FILES) $(handoff_reports) FORCE
	python3 scripts/handoff_manifest.py --root $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF_DIR) --out $@ $(handoff_entries)

# READ-BACK
# sta times the top's netlist, SPEF and SDC with the tile's views at the slow
# and fast corners, and the tile's with its SRAM; laypnr, the flow's timer,
# times both levels as the flow's final report does; OpenROAD loads both
# abstracts with the kit's technology LEF; KLayout opens both GDS.
handoff_check = $(HANDOFF_PYTHON) scripts/check_handoff.py --sta $(HANDOFF_STA) --openroad $(HANDOFF_OPENROAD) \
  --flow-timer $(LAYOUT) --jobs $(HANDOFF_THREADS)

check-handoff: $(HANDOFF_DIR)/manifest.csv scripts/check_handoff.py flow/handoff/readback.tcl flow/handoff/abstracts.tcl
	$(handoff_check) check --root $(HANDOFF_DIR) --work $(HANDOFF_DIR)/check

# A broken copy of the hand-off for each case, whose manifest is made to
# agree with it, so that only the read-back can catch it: a pin taken out of
# the tile's slow Liberty, a standard cell's definition dropped from the
# tile's GDS, and the tile's cell emptied in the top's GDS.
check-handoff-self-test: $(HANDOFF_DIR)/manifest.csv scripts/check_handoff.py flow/handoff/readback.tcl \
    flow/handoff/abstracts.tcl
	$(handoff_check) self-test --root $(HANDOFF_DIR) --work $(HANDOFF_DIR)/self_test
