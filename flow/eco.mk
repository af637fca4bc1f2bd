# a fix on a released layout: the edit list's changes placed and routed on the release's routed
# database, every other cell where it stands; an edit list that only rewires spare cells changes the
# metal and via layers alone. The result goes to build/LEVEL/eco, beside the level's own flow:
#   make eco BLOCK=pdec_engine ECO_START=path/6_final.odb ECO_EDITS=flow/pdec_engine/eco_N.edits
ECO_START ?=
ECO_EDITS ?=
ECO_HAND ?=
ECO_DIR = build/$(BLOCK)/eco
KIT_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS = $(foreach vt,R L,$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib, \
  $(KIT_LIB)/asap7sc7p5t_$(group))) $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32, \
  $(KIT_LIB)/$(macro).lib)

.PHONY: eco eco-edits eco-picture eco-inputs

eco-inputs:
	@test -n "$(ECO_START)" -a -n "$(ECO_EDITS)" || \
	  { echo "make eco needs ECO_START, the release's routed database, and ECO_EDITS, the edit list"; exit 1; }

# the edit list from the release's netlist and the changed RTL's synthesis: the edits by hand
# (ECO_HAND) first, then the synthesized cones of every endpoint that still differs, cut wherever the
# release has a net of the same function
ECO_PATCH = python3 flow/eco_patch.py --layout $(basename $(ECO_START)).v --synth build/$(BLOCK)/1_synth.v \
  --liberty $(ECO_LIBS) --hold scan_en=0 --hold test_mode=0 --ignore 'scan_out*' --buffer BUFx2_ASAP7_75t_R \
  $(if $(ECO_HAND),--hand $(ECO_HAND))

eco-edits: eco-inputs build/$(BLOCK)/1_synth.v
	$(ECO_PATCH) --out $(ECO_EDITS)

eco_inputs = $(ECO_START) $(ECO_EDITS) flow/eco.tcl flow/$(BLOCK)/eco.tcl $(FLOW_HOOKS)/eco.tcl $(call route_inputs,$(BLOCK))

$(ECO_DIR)/eco.sha: FORCE eco-inputs
	$(call content_hash,$(eco_inputs))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/eco.sha
	$(call run_stage,THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS) \
	  ECO_OUT=$(ECO_DIR) $(PNR_RUN) flow/$(BLOCK)/eco.tcl,eco,$(BLOCK))
	@cat build/$(BLOCK)/reports/eco_corners.txt

eco: $(ECO_DIR)/6_final.odb

# the cells that the ECO added, highlighted
$(ECO_DIR)/eco.png: $(ECO_DIR)/6_final.odb flow/eco_picture.tcl
	PICTURE_DEF=$(ECO_DIR)/6_final.def PICTURE_CELLS=$(ECO_DIR)/eco_cells.txt PICTURE_FILE=$@ \
	  PICTURE_RESOLUTION=0.05 QT_QPA_PLATFORM=offscreen openroad -gui flow/eco_picture.tcl > build/$(BLOCK)/logs/eco_picture.log 2>&1
	@test -e $@

eco-picture: $(ECO_DIR)/eco.png
