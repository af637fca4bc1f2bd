include tools/tools.mk

BLOCK ?= pdec_engine
THREADS ?= 8
ENGINE_VIEWS := build/pdec_engine/views
IMAGES := doc/images

DESIGNS ?= designs
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGNS)/$(1).json'))['files']))")

# what the top takes from the engine, routed
blackboxes_pdec_engine :=
blackboxes_pdec_top := pdec_engine
extra_libs_pdec_engine :=
extra_libs_pdec_top := $(ENGINE_VIEWS)/pdec_engine_SS.lib $(ENGINE_VIEWS)/pdec_engine_FF.lib
extra_lefs_pdec_engine :=
extra_lefs_pdec_top := $(ENGINE_VIEWS)/pdec_engine.lef
extra_gds_pdec_engine :=
extra_gds_pdec_top := build/pdec_engine/6_final.gds
picture_pdec_engine := $(IMAGES)/engine_placed.png
picture_pdec_top := $(IMAGES)/top_placed.png
routed_picture_pdec_engine := $(IMAGES)/engine_routed.png
routed_picture_pdec_top := $(IMAGES)/top_routed.png
resolution_engine := 0.15
resolution_top := 0.25

# inputs of each stage; a stage runs again when their content changes, whatever their dates
common_inputs = flow/libraries.tcl flow/load.tcl flow/$(1)/setup.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc \
  $(wildcard flow/$(1)/groups.tcl) $(wildcard flow/$(1)/taps.tcl) flow/hold.tcl $(extra_libs_$(1)) $(extra_lefs_$(1))
synth_inputs = $(DESIGNS)/$(1).json $(call design_files,$(1)) tools/synth.tcl flow/libraries.tcl \
  constraints/$(1)_func.sdc $(extra_libs_$(1))
floorplan_inputs = build/$(1)/1_synth.v $(call common_inputs,$(1)) flow/macros.tcl flow/scan_swap.tcl \
  flow/$(1)/floorplan.tcl flow/$(1)/grid.tcl
gplace_inputs = build/$(1)/2_floorplan.odb $(call common_inputs,$(1)) flow/$(1)/place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl \
  flow/design_checks.tcl flow/report_timing.tcl
place_inputs = build/$(1)/3_gplace.odb $(call common_inputs,$(1)) flow/$(1)/place.tcl \
  flow/design_checks.tcl flow/report_timing.tcl
clock_inputs = build/$(1)/4_place.odb $(call common_inputs,$(1)) flow/$(1)/clock.tcl $(FLOW_HOOKS)/clock.tcl \
  flow/design_checks.tcl flow/report_timing.tcl flow/clock_report.tcl
route_inputs = $(call common_inputs,$(1)) flow/$(1)/route.tcl $(wildcard flow/$(1)/upper_layers.tcl) \
  $(FLOW_HOOKS)/route.tcl flow/design_checks.tcl flow/report_timing.tcl flow/clock_report.tcl
groute_inputs = build/$(1)/5_clock.odb $(call route_inputs,$(1))
droute_inputs = build/$(1)/6_1_groute.odb $(call route_inputs,$(1))
# the top's routed layout takes its boundary hold buffers before fill
final_start_pdec_engine := 6_2_droute
final_start_pdec_top := 6_3_hold
hold_inputs = build/$(1)/6_2_droute.odb $(call route_inputs,$(1)) flow/$(1)/boundary_hold.tcl $(FLOW_HOOKS)/eco.tcl \
  flow/macros.tcl
final_inputs = build/$(1)/$(final_start_$(1)).odb $(call route_inputs,$(1))
gds_inputs = build/$(1)/6_final.def flow/gds.py flow/libraries.tcl $(extra_lefs_$(1)) $(extra_gds_$(1))
views_inputs = build/$(1)/6_final.odb $(call common_inputs,$(1)) flow/views.tcl $(FLOW_HOOKS)/route.tcl
picture_inputs = build/$(1)/4_place.def flow/libraries.tcl flow/picture.tcl $(extra_lefs_$(1))
routed_picture_inputs = build/$(1)/6_final.def flow/libraries.tcl flow/picture.tcl $(extra_lefs_$(1))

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
.PHONY: FORCE synth floorplan gplace place clock groute droute boundary-hold route gds picture routed-picture views signoff check-floorplan early ci-flow feed-points port-groups congestion-picture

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
build/%/views.sha: FORCE build/%/6_final.odb
	$(call content_hash,$(call views_inputs,$*))
build/%/picture.sha: FORCE build/%/4_place.def $$(extra_lefs_$$*)
	$(call content_hash,$(call picture_inputs,$*))
build/%/groute.sha: FORCE build/%/5_clock.odb
	$(call content_hash,$(call groute_inputs,$*))
build/%/droute.sha: FORCE build/%/6_1_groute.odb
	$(call content_hash,$(call droute_inputs,$*))
build/%/hold.sha: FORCE build/%/6_2_droute.odb
	$(call content_hash,$(call hold_inputs,$*))
build/%/final.sha: FORCE build/%/$$(final_start_$$*).odb
	$(call content_hash,$(call final_inputs,$*))
build/%/gds.sha: FORCE build/%/6_final.def $$(extra_lefs_$$*) $$(extra_gds_$$*)
	$(call content_hash,$(call gds_inputs,$*))
build/%/routed_picture.sha: FORCE build/%/6_final.def $$(extra_lefs_$$*)
	$(call content_hash,$(call routed_picture_inputs,$*))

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

build/%/6_1_groute.odb: build/%/groute.sha
	$(call run_stage,THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) ROUTE_STEP=global $(PNR_RUN) flow/$*/route.tcl,groute,$*)
	@cat build/$*/reports/groute_corners.txt

build/%/6_2_droute.odb: build/%/droute.sha
	$(call run_stage,THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) ROUTE_STEP=detailed $(PNR_RUN) flow/$*/route.tcl,droute,$*)

build/%/6_3_hold.odb: build/%/hold.sha
	$(call run_stage,THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) $(PNR_RUN) flow/$*/boundary_hold.tcl,hold,$*)
	@cat build/$*/reports/hold_boundary.txt

build/%/6_final.odb: build/%/final.sha
	$(call run_stage,THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) ROUTE_STEP=final $(PNR_RUN) flow/$*/route.tcl,final,$*)
	@cat build/$*/reports/final_corners.txt

# the layout with the cells' own drawings, merged by KLayout
build/%/6_final.gds: build/%/gds.sha
	$(call run_stage,GDS_TOP=$* GDS_DEF=build/$*/6_final.def GDS_LEFS="$(extra_lefs_$*)" GDS_CELLS="$(extra_gds_$*)" \
	  GDS_OUT=$@ klayout -zz -r flow/gds.py,gds,$*)

build/%/6_final.def: build/%/6_final.odb
	@test -e $@
build/%/6_final.v: build/%/6_final.odb
	@test -e $@
build/%/6_final.spef: build/%/6_final.odb
	@test -e $@
build/%/3_gplace.def: build/%/3_gplace.odb
	@test -e $@
build/%/4_place.def: build/%/4_place.odb
	@test -e $@
build/%/5_clock.def: build/%/5_clock.odb
	@test -e $@

# timing views and abstract of the routed engine, one corner a session
$(ENGINE_VIEWS)/pdec_engine_SS.lib: build/pdec_engine/views.sha
	@mkdir -p $(ENGINE_VIEWS)
	$(call run_stage,THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) VIEW_CORNER=FF $(PNR_RUN) flow/views.tcl,views_FF,pdec_engine,$(ENGINE_VIEWS)/pdec_engine_FF.lib)
	$(call run_stage,THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) VIEW_CORNER=TT $(PNR_RUN) flow/views.tcl,views_TT,pdec_engine,$(ENGINE_VIEWS)/pdec_engine_TT.lib)
	$(call run_stage,THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) VIEW_CORNER=SS $(PNR_RUN) flow/views.tcl,views_SS,pdec_engine)
$(ENGINE_VIEWS)/pdec_engine.lef $(ENGINE_VIEWS)/pdec_engine_TT.lib $(ENGINE_VIEWS)/pdec_engine_FF.lib: $(ENGINE_VIEWS)/pdec_engine_SS.lib
	@test -e $@

$(IMAGES)/%_placed.png: build/pdec_$$*/picture.sha
	@mkdir -p $(IMAGES)
	PICTURE_DEF=build/pdec_$*/4_place.def PICTURE_LEFS="$(extra_lefs_pdec_$*)" PICTURE_FILE=$@ PICTURE_RESOLUTION=$(resolution_$*) \
	  QT_QPA_PLATFORM=offscreen openroad -gui flow/picture.tcl > build/pdec_$*/logs/picture.log 2>&1
	@test -e $@
$(IMAGES)/%_routed.png: build/pdec_$$*/routed_picture.sha
	@mkdir -p $(IMAGES)
	PICTURE_DEF=build/pdec_$*/6_final.def PICTURE_LEFS="$(extra_lefs_pdec_$*)" PICTURE_FILE=$@ PICTURE_RESOLUTION=$(resolution_$*) \
	  QT_QPA_PLATFORM=offscreen openroad -gui flow/picture.tcl > build/pdec_$*/logs/routed_picture.log 2>&1
	@test -e $@

# the engine's routing congestion after global routing, as a second router reads it
congestion_picture_inputs := build/pdec_engine/5_clock.def flow/libraries.tcl flow/pdec_engine/setup.tcl \
  constraints/pdec_engine_func.sdc flow/congestion_picture.tcl

build/pdec_engine/congestion_picture.sha: FORCE build/pdec_engine/5_clock.odb
	$(call content_hash,$(congestion_picture_inputs))

$(IMAGES)/engine_congestion.png: build/pdec_engine/congestion_picture.sha
	@mkdir -p $(IMAGES)
	THREADS=$(THREADS) CONGESTION_DEF=build/pdec_engine/5_clock.def CONGESTION_REPORT=build/pdec_engine/reports/congestion.txt \
	  CONGESTION_PICTURE=$@ CONGESTION_RESOLUTION=$(resolution_engine) \
	  QT_QPA_PLATFORM=offscreen openroad -gui flow/congestion_picture.tcl > build/pdec_engine/logs/congestion_picture.log 2>&1
	@test -e $@

congestion-picture: $(IMAGES)/engine_congestion.png

synth: build/$(BLOCK)/1_synth.v
floorplan: build/$(BLOCK)/2_floorplan.odb
gplace: build/$(BLOCK)/3_gplace.odb
place: build/$(BLOCK)/4_place.odb
clock: build/$(BLOCK)/5_clock.odb
groute: build/$(BLOCK)/6_1_groute.odb
droute: build/$(BLOCK)/6_2_droute.odb
boundary-hold: build/pdec_top/6_3_hold.odb
route: build/$(BLOCK)/6_final.odb
gds: build/$(BLOCK)/6_final.gds
views: $(ENGINE_VIEWS)/pdec_engine_SS.lib
picture: $(picture_$(BLOCK))
routed-picture: $(routed_picture_$(BLOCK))

# every level from its sources to GDS, the engine first, then a whole sign-off run of each in the
# same order, since the top's run reads the engine's; SIGNOFF_ARGS=--record renews runs/signoff.csv.
# Outside CI: a whole run takes half an hour to an hour and up to 36 GB a level.
# The project's own checks run beside the engine's sign-off run on four threads, and the top's run
# waits for both, since it takes the most memory. The feed points of the top's power sources must be
# those that its floorplan gives.
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= $(THREADS)
signoff: build/pdec_engine/6_final.gds $(ENGINE_VIEWS)/pdec_engine_SS.lib build/pdec_top/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory feed-points FEED_POINTS_OUT=build/pdec_top/feed_points.toml && \
	  cmp build/pdec_top/feed_points.toml signoff/pdec_top.sources.toml || \
	  { echo "signoff/pdec_top.sources.toml is not what the floorplan gives: run make feed-points"; status=1; }; \
	mkdir -p build/checks; \
	$(MAKE) --no-print-directory -f checks/checks.mk checks > build/checks/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/pdec_engine.toml -j $(SIGNOFF_THREADS) --out build/signoff/pdec_engine $(SIGNOFF_ARGS) || status=1; \
	wait $$checks || status=1; \
	cat build/checks/checks.log; \
	signoff run signoff/pdec_top.toml -j $(SIGNOFF_THREADS) --out build/signoff/pdec_top $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# the points where the modem's upper grid feeds the top, for its sign-off configuration
FEED_POINTS_OUT ?= signoff/pdec_top.sources.toml
feed-points: build/pdec_top/2_floorplan.odb
	FEED_POINTS_OUT=$(FEED_POINTS_OUT) THREADS=$(THREADS) $(PNR_RUN) flow/pdec_top/feed_points.tcl

# the engine's own slack through each port group at SS and FF, for the rebudget's record
port-groups: build/pdec_engine/6_final.odb
	@mkdir -p build/pdec_engine/reports
	@for mode in func shift; do for corner in SS FF; do \
	  PORT_MODE=$$mode PORT_CORNER=$$corner PORT_REPORT=build/pdec_engine/reports/port_groups_$${mode}_$$corner.txt THREADS=$(THREADS) \
	    $(PNR_RUN) flow/port_groups.tcl > build/pdec_engine/logs/port_groups_$${mode}_$$corner.log 2>&1 || exit 1; \
	  cat build/pdec_engine/reports/port_groups_$${mode}_$$corner.txt; done; done

# probe: the top's hold repair from its clock-stage database with each mode as the mode of commands,
# to a margin of PROBE_MARGIN ps; each prints the worst hold of every scene and the cells added
PROBE_MARGIN ?= 25
probe-hold-mode: build/pdec_top/5_clock.odb
	@for mode in func shift; do \
	  PROBE_MODE=$$mode PROBE_MARGIN=$(PROBE_MARGIN) PROBE_DIR=build/probe_hold_mode/$$mode THREADS=$(THREADS) \
	    $(PNR_RUN) flow/probe_hold_mode.tcl > build/probe_hold_mode_$$mode.log 2>&1 || exit 1; \
	  grep '^probe:' build/probe_hold_mode_$$mode.log; \
	done

check-floorplan: build/$(BLOCK)/4_place.odb
	CHECK_BLOCK=$(BLOCK) CHECK_DB=$< $(PNR_RUN) flow/check_floorplan.tcl

early: build/$(BLOCK)/4_place.def
	signoff run signoff/$(BLOCK).toml --early $<

# what CI runs: the engine through routing, its floorplan check on the placed and the routed layout
# (the spare cells held against placement) and once on a routed layout without one spare cluster,
# which it must refuse, the second-nearest cluster of its sites, and on a layout with a hole of
# clusters, which it must refuse, early sign-off, and the top's constraints on its synthesized netlist
ci-flow: build/pdec_engine/3_gplace.def build/pdec_engine/6_final.odb build/pdec_top/1_synth.v
	CHECK_BLOCK=pdec_engine CHECK_DB=build/pdec_engine/3_gplace.odb $(PNR_RUN) flow/check_floorplan.tcl
	CHECK_BLOCK=pdec_engine CHECK_DB=build/pdec_engine/6_final.odb CHECK_REFERENCE=build/pdec_engine/3_gplace.odb \
	  $(PNR_RUN) flow/check_floorplan.tcl
	$(MAKE) --no-print-directory -f checks/checks.mk bad-spare_cells
	$(MAKE) --no-print-directory -f checks/checks.mk spare_fixes bad-spare_fixes FIX_LEVELS=pdec_engine
	signoff run signoff/pdec_engine.toml --early build/pdec_engine/3_gplace.def
	signoff run signoff/pdec_top.toml --early build/pdec_top/1_synth.v

# fixes on a released layout
include flow/eco.mk
