# Tool commands of the flow: synthesis (gatesyn), layout (laypnr),
# simulation (poppy) and equivalence (eqcheck)

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

THREADS ?= 4
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.3

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM

# Liberty by corner and Vt, in the order synthesis reads them
liberty = $(foreach vt,$(2),\
  $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

VT_FLAVOURS := LVT SLVT
LIBS_SS := $(call liberty,SS,$(VT_FLAVOURS))
LIBS_TT := $(call liberty,TT,$(VT_FLAVOURS))
LIBS_FF := $(call liberty,FF,$(VT_FLAVOURS))
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# DFFHQx4 has no scan twin, and the scan flops go in only after the floorplan.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7* DFFLQ*_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*

# Repair on routed wires, which a level's routing hook may call, and the
# hold repair of the clock-tree and routing stages
ROUTED_REPAIR_TCL := tools/routed_repair.tcl
HOLD_REPAIR_TCL := tools/hold_repair.tcl

# Read by every layout stage
export PLATFORM_DIR TECH_LEF CELL_LEFS LIBS_SS LIBS_TT LIBS_FF ROUTED_REPAIR_TCL HOLD_REPAIR_TCL

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
design_top = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' designs/$(1).json)

# Synthesis: design, netlist
define synthesize
mkdir -p $(dir $(2))
SYNTH_TOP=$(call design_top,$(1)) SYNTH_NETLIST=$(2).tmp SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
SYNTH_LIBS="$(LIBS_SS) $(SYNTH_EXTRA_LIBS_$(1))" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
SYNTH_FILES="$(call design_files,$(1))" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
SYNTH_SDC=constraints/$(1).flow.sdc SYNTH_STAGES="$(SYNTH_STAGES)" \
$(GATESYN) --run-record $(dir $(2))synth.record.json tools/synth.tcl > $(dir $(2))synth.log 2>&1 \
  || { tail -30 $(dir $(2))synth.log; exit 1; }
mv $(2).tmp $(2)
endef

.SECONDEXPANSION:
build/%/synth.v: tools/synth.tcl designs/%.json constraints/%.flow.sdc $$(call design_files,$$*) $$(SYNTH_EXTRA_INPUTS_$$*)
	$(call synthesize,$*,$@)

LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*

# Settings that a level's config.mk gives, handed to every stage
level_env = LEVEL=$(1) FLOW_SDC=constraints/$(1).flow.sdc \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS_SS="$(MACRO_LIBS_SS_$(1))" \
	FLOORPLAN_TCL=$(FLOORPLAN_TCL_$(1)) PDN_TCL=$(PDN_TCL_$(1)) \
	MIN_LAYER=$(MIN_LAYER_$(1)) MAX_LAYER=$(MAX_LAYER_$(1)) SCAN_CHAINS=$(SCAN_CHAINS_$(1)) \
	PLACE_DENSITY=$(PLACE_DENSITY_$(1)) LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)"

# One layout stage: level, stage script, input, output
run_stage = $(call level_env,$(1)) STAGE_IN=$(3) STAGE_OUT=$(4) \
	$(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(basename $(4)).log flow/$(2).tcl > /dev/null 2>&1 \
	|| { tail -40 $(basename $(4)).log; exit 1; }

STAGE_COMMON := flow/open.tcl flow/save.tcl constraints/$$*.flow.sdc

build/%/1_floorplan.odb: build/%/synth.v flow/floorplan.tcl $$(FLOORPLAN_TCL_$$*) $(STAGE_COMMON)
	$(call run_stage,$*,floorplan,$<,$@)

build/%/2_scan.odb: build/%/1_floorplan.odb flow/scan_swap.tcl $(STAGE_COMMON)
	$(call run_stage,$*,scan_swap,$<,$@)

build/%/3_pdn.odb: build/%/2_scan.odb flow/pdn.tcl $$(PDN_TCL_$$*) $(STAGE_COMMON)
	$(call run_stage,$*,pdn,$<,$@)

build/%/4_global.odb: build/%/3_pdn.odb flow/global_place.tcl $(STAGE_COMMON)
	$(call run_stage,$*,global_place,$<,$@)

build/%/5_stitched.odb: build/%/4_global.odb flow/scan_stitch.tcl $(STAGE_COMMON)
	$(call run_stage,$*,scan_stitch,$<,$@)

build/%/6_placed.odb: build/%/5_stitched.odb flow/place.tcl $(STAGE_COMMON)
	$(call run_stage,$*,place,$<,$@)

build/%/6_spares.odb: build/%/6_placed.odb flow/spares.tcl flow/%/spares.tcl $(STAGE_COMMON)
	$(call run_stage,$*,spares,$<,$@)

# Abstract and timing views of a routed level, one corner in each session.
# Each session gets the macros' Liberty of every corner and reads only its own.
# laypnr stamps its name into each file, and the committed views must not
# name the tool, so that line is dropped.
# write_views: level, routed database, folder of the views
write_views = \
	mkdir -p $(3); \
	for corner in SS TT FF; do \
	  $(call level_env,$(1)) MACRO_LIBS_TT="$(MACRO_LIBS_TT_$(1))" MACRO_LIBS_FF="$(MACRO_LIBS_FF_$(1))" \
	  STAGE_IN=$(2) VIEWS_DIR=$(3) CORNER=$$corner \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(3)/views_$$corner.log flow/views.tcl > /dev/null 2>&1 \
	  || { tail -40 $(3)/views_$$corner.log; exit 1; }; \
	done; \
	sed -i '/generated-by: laypnr/d' $(3)/*.lib $(3)/*.lef && \
	! grep -l laypnr $(3)/*.lib $(3)/*.lef

build/%/views/done: build/%/final.odb flow/views.tcl constraints/$$*.flow.sdc \
    $$(MACRO_LIBS_SS_$$*) $$(MACRO_LIBS_TT_$$*) $$(MACRO_LIBS_FF_$$*)
	$(call write_views,$*,$<,$(@D))
	touch $@

