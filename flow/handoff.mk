HANDOFF := build/handoff
HANDOFF_SDC := build/handoff_sdc
HANDOFF_TIMING := build/handoff_timing
LEVELS := pdec_engine pdec_top
VIEW_CORNERS := SS TT FF
TOP_VIEWS := build/pdec_top/views

.PHONY: handoff handoff-clear handoff-sdc handoff-timing handoff-compare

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

# parasitics of each level under every corner's name, from one extraction of the final DEF by the
# sign-off's extractor
spef_inputs = build/$(1)/6_final.def flow/spef_corners.tcl flow/libraries.tcl flow/$(1)/setup.tcl \
  $(extra_libs_$(1)) $(extra_lefs_$(1))

build/%/spef.sha: FORCE build/%/6_final.def $$(extra_libs_$$*) $$(extra_lefs_$$*)
	$(call content_hash,$(call spef_inputs,$*))

build/%/spef/SS.spef: build/%/spef.sha
	$(call run_stage,THREADS=$(THREADS) SPEF_BLOCK=$* openroad -no_splash -exit flow/spef_corners.tcl,spef,$*)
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

# the hand-off SDC of each level, mode and corner: the constraint set with the budget helper's reference
# pin written out, picked on the level's final netlist and parasitics, one corner a session
define handoff_sdc_rule
$(HANDOFF_SDC)/$(1)_$(2)_$(3).sdc: build/$(1)/6_final.v build/$(1)/spef/$(3).spef constraints/$(1)_$(2).sdc \
  flow/handoff_sdc.tcl flow/handoff_liberty.tcl flow/libraries.tcl flow/$(1)/setup.tcl \
  $(foreach block,$(blackboxes_$(1)),build/$(block)/views/$(block)_$(3).lib)
	@mkdir -p $$(@D)
	$$(call run_stage,SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_CORNER=$(3) SDC_OUT=$$@ SDC_PICK=$$(@:.sdc=.pick) \
	  sta -no_splash -exit flow/handoff_sdc.tcl,handoff_sdc_$(2)_$(3),$(1))
endef
$(foreach level,$(LEVELS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))
handoff_sdc_sessions := $(foreach level,$(LEVELS),$(foreach mode,$(FLAT_MODES),$(VIEW_CORNERS:%=$(HANDOFF_SDC)/$(level)_$(mode)_%.sdc)))

# one file for each mode, or for each corner where the corners pick different pins
$(HANDOFF_SDC)/files.txt: $(handoff_sdc_sessions) flow/handoff_sdc.py
	@python3 flow/handoff_sdc.py --folder $(HANDOFF_SDC) $(LEVELS:%=--level %) $(FLAT_MODES:%=--mode %) $(VIEW_CORNERS:%=--corner %) \
	  || { rm -f $@; exit 1; }

# the sessions are independent, so they run side by side
handoff-sdc:
	@$(MAKE) --no-print-directory -j $(THREADS) $(HANDOFF_SDC)/files.txt

handoff_files := $(foreach level,$(LEVELS), \
  gds/$(level).gds=build/$(level)/6_final.gds \
  lef/$(level).lef=build/$(level)/views/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),lib/$(level)_$(corner).lib=build/$(level)/views/$(level)_$(corner).lib) \
  netlist/$(level).v=build/$(level)/6_final.v \
  $(foreach corner,$(VIEW_CORNERS),spef/$(level)_$(corner).spef=build/$(level)/spef/$(corner).spef)) \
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
	@$(MAKE) --no-print-directory handoff-sdc
	@python3 flow/handoff.py --out $(HANDOFF) $(LEVELS:%=--level %) \
	  --note "ASAP7 has one set of extraction rules, so the SPEF of SS, TT and FF of a level are the same extraction, the sign-off's, under three names." \
	  --note "$$(python3 checks/combine.py flat_timing $(FLAT_VERDICTS))" --notes $(HANDOFF_SDC)/notes.txt \
	  --optional "flat_timing=$(FLAT_DIR)/*.tsv" $(handoff_files) $$(cat $(HANDOFF_SDC)/files.txt)

# a fresh timing session of each level, mode and corner that reads the hand-off alone, and the kit's libraries
define handoff_timing_rule
$(HANDOFF_TIMING)/$(1)_$(2)_$(3).tsv: $(HANDOFF)/MANIFEST.txt $(HANDOFF)/netlist/$(1).v $(HANDOFF)/spef/$(1)_$(3).spef \
  $(wildcard $(HANDOFF)/sdc/$(1)_$(2)_$(3).sdc $(HANDOFF)/sdc/$(1)_$(2).sdc) $(foreach block,$(blackboxes_$(1)),$(HANDOFF)/lib/$(block)_$(3).lib) \
  flow/handoff_timing.tcl flow/handoff_liberty.tcl flow/libraries.tcl
	@mkdir -p $$(@D)
	$$(call run_stage,TIMING_LEVEL=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_HANDOFF=$(HANDOFF) \
	  TIMING_BLOCKS="$(blackboxes_$(1))" TIMING_OUT=$$@ sta -no_splash -exit flow/handoff_timing.tcl,handoff_timing_$(2)_$(3),$(1))
endef
$(foreach level,$(LEVELS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call handoff_timing_rule,$(level),$(mode),$(corner))))))
handoff_timing_sessions := $(foreach level,$(LEVELS),$(foreach mode,$(FLAT_MODES),$(VIEW_CORNERS:%=$(HANDOFF_TIMING)/$(level)_$(mode)_%.tsv)))

$(HANDOFF_TIMING)/slack.tsv: $(handoff_timing_sessions)
	@(printf 'level\tmode\tcorner\tsdc\tsetup_ps\thold_ps\n'; cat $^) > $@

handoff-timing:
	@test -e $(HANDOFF)/MANIFEST.txt || { echo "$(HANDOFF) holds no hand-off: run make handoff first"; exit 1; }
	@$(MAKE) --no-print-directory -j $(THREADS) $(HANDOFF_TIMING)/slack.tsv
	@column -t $(HANDOFF_TIMING)/slack.tsv

# the fresh sessions against the sign-off's reports; a difference over 1 ps passes only where
# flow/handoff_differences.tsv gives its cause
HANDOFF_SIGNOFF ?= $(foreach level,$(LEVELS),$(level)=build/signoff/$(level)/report.json)
handoff-compare: handoff-timing
	@python3 flow/handoff_compare.py --table $(HANDOFF_TIMING)/slack.tsv $(HANDOFF_SIGNOFF:%=--report %) \
	  --known flow/handoff_differences.tsv --tolerance 1.0
