# Layout from the clock tree to GDS, the routed level's picture, and sign-off

.PHONY: routed signoff-timing signoff-tile

BACKEND_TCL_sinr_tile = flow/sinr_tile/backend.tcl

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Settings beyond the placement's, handed to the stages from the clock tree on
backend_env = BACKEND_TCL=$(BACKEND_TCL_$(1)) \
	MACRO_LIBS_TT="$(MACRO_LIBS_TT_$(1))" MACRO_LIBS_FF="$(MACRO_LIBS_FF_$(1))"

BACKEND_COMMON := flow/save.tcl flow/open_corners.tcl constraints/$$*.flow.sdc $$(BACKEND_TCL_$$*)

routed: build/sinr_tile/final.gds build/sinr_tile/final.png

build/%/7_cts.odb: build/%/6_spares.odb flow/cts.tcl flow/unloaded.tcl $(HOLD_REPAIR_TCL) $(BACKEND_COMMON)
	$(call backend_env,$*) $(call run_stage,$*,cts,$<,$@)

build/%/8_route.odb: build/%/7_cts.odb flow/route.tcl $(ROUTED_REPAIR_TCL) $(HOLD_REPAIR_TCL) $(BACKEND_COMMON)
	$(call backend_env,$*) $(call run_stage,$*,route,$<,$@)

build/%/final.odb: build/%/8_route.odb flow/finish.tcl flow/open.tcl $(BACKEND_COMMON)
	$(call backend_env,$*) $(call run_stage,$*,finish,$<,$@)

build/%/final.def build/%/final.v build/%/final.spef: build/%/final.odb ;

# Setup and hold of the routed level on its extracted wires, each corner in a
# session of its own; the stage gate reads both files
build/%/final_SS.timing: build/%/final.odb flow/final_timing.tcl constraints/$$*.flow.sdc
	CORNER=SS $(call backend_env,$*) $(call run_stage,$*,final_timing,$<,$@)

build/%/final_FF.timing: build/%/final.odb flow/final_timing.tcl constraints/$$*.flow.sdc
	CORNER=FF $(call backend_env,$*) $(call run_stage,$*,final_timing,$<,$@)

build/%/final.gds: build/%/final.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --tech $(LAYER_MAP) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$*) \
	  --gds $(CELL_GDS) $(MACRO_GDS_$*) --out $@.tmp > build/$*/gds.log 2>&1 || { tail -5 build/$*/gds.log; exit 1; }
	mv $@.tmp $@

build/%/final.png: build/%/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(call level_env,$*) \
	  openroad -no_splash -exit flow/picture.tcl > build/$*/final_picture.log 2>&1 || { tail -20 build/$*/final_picture.log; exit 1; }

# Timing groups first, between layouts; the whole run one at a time on the machine
signoff-timing: build/sinr_tile/final.gds
	signoff run signoff/sinr_tile.toml --only slack,electrical,clocks -j $(THREADS) --out $(SIGNOFF_OUT)/sinr_tile.timing

signoff-tile: build/sinr_tile/final.gds
	signoff run signoff/sinr_tile.toml -j $(THREADS)

# sinr_top from the clock tree on

.PHONY: routed-top signoff-top-timing signoff-top-power signoff-top

BACKEND_TCL_sinr_top = flow/sinr_top/backend.tcl
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
MACRO_LIBS_TT_sinr_top = views/sinr_tile_TT.lib $(SRAM_LIBS)
MACRO_LIBS_FF_sinr_top = views/sinr_tile_FF.lib $(SRAM_LIBS)

build/sinr_top/7_cts.odb: flow/sinr_top/clock_plan.tcl flow/scan_restitch.tcl views/sinr_tile_FF.lib

routed-top: build/sinr_top/final.gds build/sinr_top/final.png

# The tiles come from their own GDS. The SRAMs have no layout in the kit, so
# their LEFs stay out of the merge and they are written as empty cells, which
# sign-off takes as black boxes. KLayout reads LEF paths from the DEF's
# folder, so every path here is absolute.
build/sinr_top/final.gds: build/sinr_top/final.def build/sinr_tile/final.gds flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --tech $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(abspath views/sinr_tile.lef) \
	  --gds $(CELL_GDS) $(abspath build/sinr_tile/final.gds) --out $@.tmp > build/sinr_top/gds.log 2>&1 \
	  || { tail -5 build/sinr_top/gds.log; exit 1; }
	mv $@.tmp $@

# Timing groups first; the whole run only when no other whole run is going
signoff-top-timing: build/sinr_top/final.gds
	signoff run signoff/sinr_top.toml --only slack,electrical,clocks -j $(THREADS) --out $(SIGNOFF_OUT)/sinr_top.timing

signoff-top-power: build/sinr_top/final.gds
	signoff run signoff/sinr_top.toml --only grid,power,ir -j $(THREADS) --out $(SIGNOFF_OUT)/sinr_top.power

signoff-top: build/sinr_top/final.gds
	signoff run signoff/sinr_top.toml -j $(THREADS)
