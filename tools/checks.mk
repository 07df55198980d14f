# Tool command lines of the project's own checks. A {filelist} or {top} in a
# command is filled in by the script that runs it.

# Verilog netlist out of a layout database
CHECK_NETLIST_WRITER = $(LAYPNR) -threads $(THREADS) -no_splash -exit

# Four-state simulation of a netlist from X, cell timing off
CHECK_SIM_NETLIST = $(POPPY) sim -nospecify --threads $(THREADS) -f {filelist} --top {top}

# Four-state simulation of the RTL
CHECK_SIM_RTL = $(POPPY) sim --threads $(THREADS) -f {filelist} --top {top}

# Static timing with OpenROAD's commands
CHECK_STA = $(LAYPNR) -threads $(THREADS) -no_splash -exit

export CHECK_SIM_NETLIST CHECK_SIM_RTL
