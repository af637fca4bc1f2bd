include tools/tools.mk

BLOCK ?= pdec_engine
THREADS ?= 8
ENGINE_VIEWS := build/pdec_engine/views
IMAGES := doc/images

DESIGNS ?= designs
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGNS)/$(1).json'))['files']))")

# what the top takes from the engine, placed and with its clock tree
blackboxes_pdec_engine :=
blackboxes_pdec_top := pdec_engine
extra_libs_pdec_engine :=
extra_libs_pdec_top := $(ENGINE_VIEWS)/pdec_engine_SS.lib
extra_lefs_pdec_engine :=
extra_lefs_pdec_top := $(ENGINE_VIEWS)/pdec_engine.lef
picture_pdec_engine := $(IMAGES)/engine_placed.png
picture_pdec_top := $(IMAGES)/top_placed.png
resolution_engine := 0.15
resolution_top := 0.25

# inputs of each stage; a stage runs again when their content changes, whatever their dates
common_inputs = flow/libraries.tcl flow/load.tcl flow/$(1)/setup.tcl constraints/$(1)_func.sdc \
  $(extra_libs_$(1)) $(extra_lefs_$(1))
synth_inputs = $(DESIGNS)/$(1).json $(call design_files,$(1)) tools/synth.tcl flow/libraries.tcl \
  constraints/$(1)_func.sdc $(extra_libs_$(1))
floorplan_inputs = build/$(1)/1_synth.v $(call common_inputs,$(1)) flow/macros.tcl flow/scan_swap.tcl \
  flow/$(1)/floorplan.tcl flow/$(1)/grid.tcl
gplace_inputs = build/$(1)/2_floorplan.odb $(call common_inputs,$(1)) flow/$(1)/place.tcl flow/scan_stitch.tcl \
  flow/design_checks.tcl flow/report_timing.tcl
place_inputs = build/$(1)/3_gplace.odb $(call common_inputs,$(1)) flow/$(1)/place.tcl \
  flow/design_checks.tcl flow/report_timing.tcl
clock_inputs = build/$(1)/4_place.odb $(call common_inputs,$(1)) flow/$(1)/clock.tcl $(FLOW_HOOKS)/clock.tcl \
  flow/design_checks.tcl flow/report_timing.tcl
views_inputs = build/$(1)/5_clock.odb $(call common_inputs,$(1)) flow/views.tcl
picture_inputs = build/$(1)/4_place.def flow/libraries.tcl flow/picture.tcl $(extra_lefs_$(1))

define content_hash
	@mkdir -p $(@D)/logs
	@(sha256sum $(1); echo "threads $(THREADS)"; echo "$(TOOL_VERSIONS)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# one stage: its log and run time; a failed stage leaves no result behind
define run_stage
	@rm -f $(or $(4),$@)
	@echo "$(2) $(3)"
	@start=$$(date +%s); \
	  $(1) > build/$(3)/logs/$(2).log 2>&1 || { tail -20 build/$(3)/logs/$(2).log; \
	    echo "$(2) of $(3) failed, see build/$(3)/logs/$(2).log"; rm -f $(or $(4),$@); exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> build/$(3)/logs/run_times.txt
	@test -e $(or $(4),$@)
endef

.SECONDEXPANSION:
.SECONDARY:
.PHONY: FORCE synth floorplan gplace place clock picture views check-floorplan early ci-flow

build/%/synth.sha: FORCE $$(extra_libs_$$*)
	$(call content_hash,$(call synth_inputs,$*))
build/%/floorplan.sha: FORCE build/%/1_synth.v $$(extra_lefs_$$*)
	$(call content_hash,$(call floorplan_inputs,$*))
build/%/gplace.sha: FORCE build/%/2_floorplan.odb
	$(call content_hash,$(call gplace_inputs,$*))
build/%/place.sha: FORCE build/%/3_gplace.odb
	$(call content_hash,$(call place_inputs,$*))
build/%/clock.sha: FORCE build/%/4_place.odb
	$(call content_hash,$(call clock_inputs,$*))
build/%/views.sha: FORCE build/%/5_clock.odb
	$(call content_hash,$(call views_inputs,$*))
build/%/picture.sha: FORCE build/%/4_place.def $$(extra_lefs_$$*)
	$(call content_hash,$(call picture_inputs,$*))

build/%/1_synth.v: build/%/synth.sha
	$(call run_stage,SYNTH_TOP=$* SYNTH_OUT_DIR=build/$* SYNTH_SDC=constraints/$*_func.sdc THREADS=$(THREADS) \
	  SYNTH_FILES="$(call design_files,$*)" SYNTH_BLACKBOXES="$(blackboxes_$*)" SYNTH_EXTRA_LIBS="$(extra_libs_$*)" \
	  $(SYNTH_RUN),synth,$*)
	@sed -n '1,5p' build/$*/synth_cells.txt

build/%/2_floorplan.odb: build/%/floorplan.sha
	$(call run_stage,THREADS=$(THREADS) $(PNR_RUN) flow/$*/floorplan.tcl,floorplan,$*)

build/%/3_gplace.odb: build/%/gplace.sha
	$(call run_stage,THREADS=$(THREADS) PLACE_STEP=global $(PNR_RUN) flow/$*/place.tcl,gplace,$*)
	@cat build/$*/reports/gplace_wns.txt build/$*/reports/gplace_tns.txt

build/%/4_place.odb: build/%/place.sha
	$(call run_stage,THREADS=$(THREADS) PLACE_STEP=detailed $(PNR_RUN) flow/$*/place.tcl,place,$*)
	@cat build/$*/reports/place_wns.txt build/$*/reports/place_tns.txt

build/%/5_clock.odb: build/%/clock.sha
	$(call run_stage,THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) $(PNR_RUN) flow/$*/clock.tcl,clock,$*)
	@cat build/$*/reports/clock_wns.txt build/$*/reports/clock_tns.txt build/$*/reports/clock_hold.txt

build/%/3_gplace.def: build/%/3_gplace.odb
	@test -e $@
build/%/4_place.def: build/%/4_place.odb
	@test -e $@

# timing views of the engine with its clock tree, one corner a session
$(ENGINE_VIEWS)/pdec_engine_SS.lib: build/pdec_engine/views.sha
	@mkdir -p $(ENGINE_VIEWS)
	$(call run_stage,THREADS=$(THREADS) VIEW_CORNER=FF $(PNR_RUN) flow/views.tcl,views_FF,pdec_engine,$(ENGINE_VIEWS)/pdec_engine_FF.lib)
	$(call run_stage,THREADS=$(THREADS) VIEW_CORNER=TT $(PNR_RUN) flow/views.tcl,views_TT,pdec_engine,$(ENGINE_VIEWS)/pdec_engine_TT.lib)
	$(call run_stage,THREADS=$(THREADS) VIEW_CORNER=SS $(PNR_RUN) flow/views.tcl,views_SS,pdec_engine)
$(ENGINE_VIEWS)/pdec_engine.lef: $(ENGINE_VIEWS)/pdec_engine_SS.lib
	@test -e $@

$(IMAGES)/%_placed.png: build/pdec_$$*/picture.sha
	@mkdir -p $(IMAGES)
	PICTURE_DEF=build/pdec_$*/4_place.def PICTURE_LEFS="$(extra_lefs_pdec_$*)" PICTURE_FILE=$@ PICTURE_RESOLUTION=$(resolution_$*) \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > build/pdec_$*/logs/picture.log 2>&1
	@test -e $@

synth: build/$(BLOCK)/1_synth.v
floorplan: build/$(BLOCK)/2_floorplan.odb
gplace: build/$(BLOCK)/3_gplace.odb
place: build/$(BLOCK)/4_place.odb
clock: build/$(BLOCK)/5_clock.odb
views: $(ENGINE_VIEWS)/pdec_engine_SS.lib
picture: $(picture_$(BLOCK))

check-floorplan: build/$(BLOCK)/4_place.odb
	CHECK_BLOCK=$(BLOCK) CHECK_DB=$< $(PNR_RUN) flow/check_floorplan.tcl

early: build/$(BLOCK)/4_place.def
	signoff run signoff/$(BLOCK).toml --early $<

# what CI runs: the engine through global placement, its floorplan check and early sign-off, and the
# top's constraints on its synthesized netlist
ci-flow: build/pdec_engine/3_gplace.def build/pdec_top/1_synth.v
	CHECK_BLOCK=pdec_engine CHECK_DB=build/pdec_engine/3_gplace.odb $(PNR_RUN) flow/check_floorplan.tcl
	signoff run signoff/pdec_engine.toml --early build/pdec_engine/3_gplace.def
	signoff run signoff/pdec_top.toml --early build/pdec_top/1_synth.v
