# sinr_tile layout settings, by stage

# Floorplan
FLOORPLAN_TCL_sinr_tile = build/sinr_tile/floorplan.tcl
build/sinr_tile/floorplan.tcl: flow/sinr_tile/floorplan.py build/sinr_tile/synth.v
	python3 flow/sinr_tile/floorplan.py --netlist build/sinr_tile/synth.v --out $@
MACRO_LEFS_sinr_tile =
MACRO_LIBS_SS_sinr_tile =
TARGET_UTILIZATION_sinr_tile = 70
PIN_EDGE_sinr_tile = S
PIN_LAYERS_sinr_tile = M3 M5

# Routing layers
MIN_LAYER_sinr_tile = M2
MAX_LAYER_sinr_tile = M6

# Power grid
PDN_TCL_sinr_tile = flow/sinr_tile/pdn.tcl

# Scan
SCAN_CHAINS_sinr_tile = 2

# Placement
PLACE_DENSITY_sinr_tile = 0.72
