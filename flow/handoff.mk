HANDOFF := build/handoff
LEVELS := pdec_engine pdec_top
VIEW_CORNERS := SS TT FF
TOP_VIEWS := build/pdec_top/views

.PHONY: handoff handoff-clear

# timing views and abstract of the routed top, one corner a session, each with the engine's view of its corner
top_views_inputs := build/pdec_top/6_final.odb flow/top_views.tcl flow/libraries.tcl flow/pdec_top/setup.tcl \
  constraints/pdec_top_func.sdc $(FLOW_HOOKS)/route.tcl $(ENGINE_VIEWS)/pdec_engine.lef \
  $(VIEW_CORNERS:%=$(ENGINE_VIEWS)/pdec_engine_%.lib)

build/pdec_top/top_views.sha: FORCE $(top_views_inputs)
	$(call content_hash,$(top_views_inputs))

$(TOP_VIEWS)/pdec_top_%.lib: build/pdec_top/top_views.sha
	@mkdir -p $(@D)
	$(call run_stage,THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) VIEW_CORNER=$* $(PNR_RUN) flow/top_views.tcl,views_$*,pdec_top)
$(TOP_VIEWS)/pdec_top.lef: $(TOP_VIEWS)/pdec_top_SS.lib
	@test -e $@ || { echo "$@ is missing, though $< stands; remove $< to write both again"; exit 1; }

# parasitics of each level under every corner's name, from one extraction
spef_inputs = build/$(1)/6_final.odb flow/spef_corners.tcl flow/libraries.tcl flow/$(1)/setup.tcl \
  $(FLOW_HOOKS)/route.tcl $(extra_libs_$(1)) $(extra_lefs_$(1))

build/%/spef.sha: FORCE build/%/6_final.odb $$(extra_libs_$$*) $$(extra_lefs_$$*)
	$(call content_hash,$(call spef_inputs,$*))

build/%/spef/SS.spef: build/%/spef.sha
	$(call run_stage,THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) SPEF_BLOCK=$* $(PNR_RUN) flow/spef_corners.tcl,spef,$*)
build/%/spef/TT.spef: build/%/spef/SS.spef
	@test -e $@ || { echo "$@ is missing, though $< stands; remove $< to extract again"; exit 1; }
build/%/spef/FF.spef: build/%/spef/SS.spef
	@test -e $@ || { echo "$@ is missing, though $< stands; remove $< to extract again"; exit 1; }

# the flat run of the final layouts, whose verdicts a failed run removes so that the next call runs it again
FLAT_VERDICTS := $(FLAT_MODES:%=$(FLAT_DIR)/%.verdict)
FLAT_REPORTS := $(FLAT_MODES:%=$(FLAT_DIR)/%.txt)

$(FLAT_VERDICTS) $(FLAT_REPORTS) &: $(LEVELS:%=build/%/6_final.v) $(LEVELS:%=build/%/6_final.spef) checks/flat_timing.tcl \
  $(foreach level,$(LEVELS),$(FLAT_MODES:%=constraints/$(level)_%.sdc))
	@rm -f $(FLAT_DIR)/*.txt $(FLAT_DIR)/*.tsv
	@$(MAKE) --no-print-directory -f checks/checks.mk flat_timing || { rm -f $(FLAT_VERDICTS); exit 1; }

handoff_files := $(foreach level,$(LEVELS), \
  gds/$(level).gds=build/$(level)/6_final.gds \
  lef/$(level).lef=build/$(level)/views/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),lib/$(level)_$(corner).lib=build/$(level)/views/$(level)_$(corner).lib) \
  netlist/$(level).v=build/$(level)/6_final.v \
  $(foreach corner,$(VIEW_CORNERS),spef/$(level)_$(corner).spef=build/$(level)/spef/$(corner).spef) \
  $(foreach mode,$(FLAT_MODES),sdc/$(level)_$(mode).sdc=constraints/$(level)_$(mode).sdc)) \
  $(foreach mode,$(FLAT_MODES),flat_timing/$(mode).txt=$(FLAT_DIR)/$(mode).txt)
handoff_inputs := $(foreach item,$(handoff_files),$(lastword $(subst =, ,$(item))))

# an earlier hand-off goes first, so that a failed call leaves none behind
handoff-clear:
	@rm -rf $(HANDOFF) $(HANDOFF).part

# the reports of the last flat run must say that it passed, and the top's layout must place the engine's
handoff: handoff-clear $(handoff_inputs) $(FLAT_VERDICTS)
	@python3 checks/combine.py flat_timing $(FLAT_VERDICTS)
	@GDS_FILE=build/pdec_top/6_final.gds GDS_TOP=pdec_top GDS_BLOCK=pdec_engine \
	  GDS_PLACEMENTS=$$(grep -c '^ *pdec_engine ' build/pdec_top/6_final.v) klayout -zz -r flow/gds_holds.py
	@python3 flow/handoff.py --out $(HANDOFF) $(LEVELS:%=--level %) \
	  --note "ASAP7 has one set of extraction rules, so the SPEF of SS, TT and FF of a level are the same extraction under three names." \
	  --note "$$(python3 checks/combine.py flat_timing $(FLAT_VERDICTS))" \
	  --optional "flat_timing=$(FLAT_DIR)/*.tsv" $(handoff_files)
