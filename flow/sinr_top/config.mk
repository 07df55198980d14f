# sinr_top layout settings, by stage

# Hardened tile and SRAMs
TOP_MACRO_LIBS_SS := views/sinr_tile_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Synthesis
SYNTH_BLACKBOXES_sinr_top = sinr_tile
SYNTH_EXTRA_LIBS_sinr_top = $(TOP_MACRO_LIBS_SS)
SYNTH_EXTRA_INPUTS_sinr_top = views/sinr_tile_SS.lib

# Floorplan
FLOORPLAN_TCL_sinr_top = build/sinr_top/floorplan.tcl
build/sinr_top/floorplan.tcl: flow/sinr_top/floorplan.py views/sinr_tile.lef
	python3 flow/sinr_top/floorplan.py --tile-lef views/sinr_tile.lef --out $@
MACRO_LEFS_sinr_top = views/sinr_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MACRO_LIBS_SS_sinr_top = $(TOP_MACRO_LIBS_SS)
# The macros and the 2:1 outline set the die, so the scan netlist fills only
# about 18% of all rows. The logic rows beside the tiles and the port band are
# sized for 70% by floorplan.py, and the ends stay mostly empty.
TARGET_UTILIZATION_sinr_top = 18
PIN_EDGE_sinr_top = S
PIN_LAYERS_sinr_top = M5 M7

# Routing layers
MIN_LAYER_sinr_top = M2
MAX_LAYER_sinr_top = M7

# Power grid
PDN_TCL_sinr_top = flow/sinr_top/pdn.tcl

# Scan
SCAN_CHAINS_sinr_top = 16

# Placement
PLACE_DENSITY_sinr_top = 0.65
