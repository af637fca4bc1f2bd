# Release 1.1 is a functional change made on the routed layouts of release 1.0. Those are rebuilt from
# that release's commit, in its own flow, and must come out as the release shipped them: the netlists'
# sha256 below are those of release 1.0's hand-off.
START_COMMIT := 2a08b5b8191aafce6e252961c506861d543fa16a
START_ENGINE_SHA := c15a488a3111623ae9b00b3cac904633cb9601136a4ad6beebe03121f10adeb8
START_TOP_SHA := 8798c82835c270f78f07d8185a3db01662276c2b126a674d74f168cd2949e372
START_DIR := build/release_1_0
START_BUILD := $(START_DIR)/src/build
START_FILES := $(START_BUILD)/pdec_engine/6_final.odb $(START_BUILD)/pdec_engine/6_final.def \
  $(START_BUILD)/pdec_engine/6_final.v $(START_BUILD)/pdec_engine/4_place.odb $(START_BUILD)/pdec_engine/scan_chains.tsv \
  $(START_BUILD)/pdec_top/1_synth.v $(START_BUILD)/pdec_top/6_final.odb $(START_BUILD)/pdec_top/6_final.def $(START_BUILD)/pdec_top/6_final.v \
  $(START_BUILD)/pdec_top/6_final.spef $(START_BUILD)/pdec_top/4_place.odb $(START_BUILD)/pdec_top/scan_chains.tsv

KIT_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_EDITS := flow/pdec_engine/eco_1_1.edits
ECO_HAND := flow/pdec_engine/eco_1_1.hand
ECO_LIBS = $(foreach vt,R L,$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib, \
  $(KIT_LIB)/asap7sc7p5t_$(group))) $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32, \
  $(KIT_LIB)/$(macro).lib)

.PHONY: start eco-edits eco-picture

$(START_DIR)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo $(START_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(START_DIR)/src.stamp: $(START_DIR)/commit.txt
	rm -rf $(START_DIR)/src
	mkdir -p $(START_DIR)/src
	git archive $(START_COMMIT) | tar -x -m -C $(START_DIR)/src
	touch $@

$(START_FILES) &: $(START_DIR)/src.stamp
	@echo "release 1.0 layouts, from commit $(START_COMMIT)"
	@$(MAKE) --no-print-directory -C $(START_DIR)/src THREADS=$(THREADS) build/pdec_engine/6_final.v \
	  build/pdec_top/6_final.odb > $(START_DIR)/build.log 2>&1 || \
	  { tail -20 $(START_DIR)/build.log; echo "release 1.0 did not build, see $(START_DIR)/build.log"; exit 1; }
	@echo "$(START_ENGINE_SHA)  $(START_BUILD)/pdec_engine/6_final.v" | sha256sum --check --quiet || \
	  { echo "the rebuilt engine is not release 1.0's"; exit 1; }
	@echo "$(START_TOP_SHA)  $(START_BUILD)/pdec_top/6_final.v" | sha256sum --check --quiet || \
	  { echo "the rebuilt top is not release 1.0's"; exit 1; }
	@touch $(START_FILES)

start: $(START_FILES)

# the edit list: the edits by hand first, then the changed RTL's synthesized cones of every endpoint that
# still differs, cut wherever the start layout has a net of the same function; the stage below refuses a
# committed list that differs from what the netlists give
ECO_PATCH = python3 flow/eco_patch.py --layout $(START_BUILD)/pdec_engine/6_final.v --synth build/pdec_engine/1_synth.v \
  --liberty $(ECO_LIBS) --hold scan_en=0 --hold test_mode=0 --ignore 'scan_out*' --buffer BUFx2_ASAP7_75t_R \
  --hand $(ECO_HAND)

eco-edits: $(START_BUILD)/pdec_engine/6_final.v build/pdec_engine/1_synth.v
	$(ECO_PATCH) --out $(ECO_EDITS)

eco_inputs = $(START_BUILD)/pdec_engine/6_final.odb build/pdec_engine/1_synth.v $(ECO_EDITS) $(ECO_HAND) flow/eco_patch.py \
  signoff/pdec_engine.toml \
  flow/pdec_engine/eco.tcl $(FLOW_HOOKS)/eco.tcl $(call route_inputs,pdec_engine)

build/pdec_engine/eco.sha: FORCE $(START_BUILD)/pdec_engine/6_final.odb build/pdec_engine/1_synth.v
	$(call content_hash,$(eco_inputs))

# the engine's final layout is release 1.0's with the edits placed and routed; nothing else moves
build/pdec_engine/6_final.odb: build/pdec_engine/eco.sha
	@mkdir -p build/pdec_engine/logs
	@$(ECO_PATCH) --frozen signoff/pdec_engine.toml --out build/pdec_engine/eco_edits.txt > build/pdec_engine/logs/eco_patch.log 2>&1 || \
	  { cat build/pdec_engine/logs/eco_patch.log; exit 1; }
	@cmp -s build/pdec_engine/eco_edits.txt $(ECO_EDITS) || \
	  { echo "$(ECO_EDITS) is not what the netlists give (see build/pdec_engine/eco_edits.txt): run make eco-edits"; exit 1; }
	$(call run_stage,THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) ECO_START=$(START_BUILD)/pdec_engine/6_final.odb \
	  ECO_EDITS=$(ECO_EDITS) $(PNR_RUN) flow/pdec_engine/eco.tcl,eco,pdec_engine)
	@cat build/pdec_engine/reports/eco_corners.txt

# the top keeps release 1.0's layout, as long as its own RTL and constraints are release 1.0's; its GDS
# takes the changed engine's
TOP_OWN_FILES = designs/pdec_top.json rtl/pdec_pkg.sv rtl/clock_gate.sv constraints/pdec_top_func.sdc constraints/pdec_top_shift.sdc \
  $(filter-out $(call design_files,pdec_engine),$(call design_files,pdec_top))

build/pdec_top/6_final.odb: $(START_BUILD)/pdec_top/6_final.odb
	@mkdir -p build/pdec_top/logs
	@git diff --quiet $(START_COMMIT) -- $(TOP_OWN_FILES) || \
	  { echo "the top's own RTL or constraints differ from release 1.0's, so its layout cannot be kept:"; \
	    git diff --stat $(START_COMMIT) -- $(TOP_OWN_FILES); exit 1; }
	cp $(START_BUILD)/pdec_top/6_final.odb $(START_BUILD)/pdec_top/6_final.def $(START_BUILD)/pdec_top/6_final.v \
	  $(START_BUILD)/pdec_top/6_final.spef build/pdec_top/

# the ECO's cells, highlighted on the changed engine
eco_picture_inputs := build/pdec_engine/6_final.def build/pdec_engine/reports/eco_cells.txt flow/eco_picture.tcl flow/libraries.tcl

build/pdec_engine/eco_picture.sha: FORCE build/pdec_engine/6_final.odb
	$(call content_hash,$(eco_picture_inputs))

$(IMAGES)/engine_eco.png: build/pdec_engine/eco_picture.sha
	PICTURE_DEF=build/pdec_engine/6_final.def PICTURE_CELLS=build/pdec_engine/reports/eco_cells.txt PICTURE_FILE=$@ \
	  PICTURE_RESOLUTION=0.05 QT_QPA_PLATFORM=offscreen openroad -gui flow/eco_picture.tcl > build/pdec_engine/logs/eco_picture.log 2>&1
	@test -e $@

eco-picture: $(IMAGES)/engine_eco.png
