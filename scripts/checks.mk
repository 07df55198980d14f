# The project's own checks beyond sign-off

include tools/checks.mk

.PHONY: power-groups hold-tables hold-cells hold-cells-bad spare-lists spare-list-bad check-spares spare-clusters-bad flag-reset-bad precoder-read-bad clock-report-bad check-port-registers check-port-registers-bad check-clock-gating check-clock-gating-bad check-port-slack check-port-slack-bad check-always check-scan check-scan-bad check-reset-x check-reset-x-bad check-reset-x-netlist check-reset-x-netlist-bad check-vt check-vt-bad flat-timing loop-report loop-report-bad clock-report checks

CHECKS_DIR ?= build/checks
# Build folder of each level's layout, which BUILD_DIR_<level> can move
level_build = $(or $(BUILD_DIR_$(1)),build/$(1))
# Layout stage that the checks read, the last one built
CHECK_STAGE ?= 6_placed
CHECK_LEVEL_DIRS := $(foreach level,$(LEVELS),build/$(level))

checks: check-scan check-scan-bad check-reset-x check-reset-x-bad check-vt check-vt-bad flat-timing \
	check-clock-gating check-port-slack check-port-registers

# The checks read what the flow has built and never start it, so their
# inputs are no prerequisites here. The netlists are written afresh each time.
check-always:

# Netlists of each level's layout
$(CHECKS_DIR)/%/$(CHECK_STAGE).v: scripts/write_netlist.tcl check-always
	@test -f $(call level_build,$*)/$(CHECK_STAGE).odb || { echo "FAIL missing $(call level_build,$*)/$(CHECK_STAGE).odb"; exit 1; }
	mkdir -p $(@D)
	NETLIST_DB=$(call level_build,$*)/$(CHECK_STAGE).odb NETLIST_OUT=$@ $(CHECK_NETLIST_WRITER) scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

TILE_NETLIST := $(CHECKS_DIR)/sinr_tile/$(CHECK_STAGE).v
TOP_NETLIST := $(CHECKS_DIR)/sinr_top/$(CHECK_STAGE).v

# Scan shift through every chain, the top's through the tile's own netlist
check-scan: $(TILE_NETLIST) $(TOP_NETLIST) scripts/scan_shift.py scripts/netlist.py
	python3 scripts/scan_shift.py --level sinr_tile --netlist $(TILE_NETLIST) --out $(CHECKS_DIR)/scan/sinr_tile
	python3 scripts/scan_shift.py --level sinr_top --netlist $(TOP_NETLIST) --block $(TILE_NETLIST) \
	  --out $(CHECKS_DIR)/scan/sinr_top

# A tile copy with one scan input cut must fail the trace, and one with a scan
# enable tied low must fail the shift itself.
check-scan-bad: $(TILE_NETLIST) scripts/scan_shift.py scripts/netlist.py
	if python3 scripts/scan_shift.py --level sinr_tile --netlist $(TILE_NETLIST) --break-scan-input 1:400 \
	    --out $(CHECKS_DIR)/scan/cut_scan_input > $(CHECKS_DIR)/scan/cut_scan_input.txt; then \
	  echo "scan check passed a chain with a cut scan input"; exit 1; \
	fi
	grep "^FAIL sinr_tile chain 1 ends after 400 flops" $(CHECKS_DIR)/scan/cut_scan_input.txt
	if python3 scripts/scan_shift.py --level sinr_tile --netlist $(TILE_NETLIST) --tie-scan-enable 0:300 \
	    --out $(CHECKS_DIR)/scan/tied_scan_enable > $(CHECKS_DIR)/scan/tied_scan_enable.txt; then \
	  echo "scan check passed a chain with a flop out of shift"; exit 1; \
	fi
	grep "^FAIL scan_out\[0\]" $(CHECKS_DIR)/scan/tied_scan_enable.txt

# SLVT share per level and for the whole design
check-vt: scripts/vt_share.py
	python3 scripts/vt_share.py $(foreach level,$(LEVELS),--def $(level)=$(call level_build,$(level))/$(CHECK_STAGE).def)

# Exactly 35% passes and 36% fails, with taps, fill and decaps left out of the count
check-vt-bad: scripts/vt_share.py
	mkdir -p $(CHECKS_DIR)
	python3 scripts/vt_share.py --def sinr_tile=tests/cases/vt_share_at_limit.def
	if python3 scripts/vt_share.py --def sinr_tile=tests/cases/vt_share_over_limit.def \
	    > $(CHECKS_DIR)/vt_share_over_limit.txt; then \
	  echo "Vt check passed 36% SLVT"; exit 1; \
	fi
	grep "^FAIL sinr_tile: 36.00% SLVT" $(CHECKS_DIR)/vt_share_over_limit.txt

# Control outputs known after reset in a four-state run of the RTL
check-reset-x: scripts/reset_four_state.py
	status=0; \
	$(foreach level,$(LEVELS),python3 scripts/reset_four_state.py --level $(level) \
	  --out $(CHECKS_DIR)/reset_x/$(level) || status=1; ) \
	exit $$status

# A unit whose reset is taken out must leave its control outputs unknown
check-reset-x-bad: scripts/reset_four_state.py
	mkdir -p $(CHECKS_DIR)/reset_x
	if python3 scripts/reset_four_state.py --level sinr_tile --remove-reset rtl/tile_results.sv \
	    --out $(CHECKS_DIR)/reset_x/tile_results_no_reset > $(CHECKS_DIR)/reset_x/tile_results_no_reset.txt; then \
	  echo "reset check passed a tile without its result reset"; exit 1; \
	fi
	grep "^FAIL res_valid unknown" $(CHECKS_DIR)/reset_x/tile_results_no_reset.txt
	if python3 scripts/reset_four_state.py --level sinr_top --remove-reset rtl/ingest_port.sv \
	    --out $(CHECKS_DIR)/reset_x/ingest_port_no_reset > $(CHECKS_DIR)/reset_x/ingest_port_no_reset.txt; then \
	  echo "reset check passed a top without its ingest port reset"; exit 1; \
	fi
	grep "^FAIL ingest_tready not low in reset" $(CHECKS_DIR)/reset_x/ingest_port_no_reset.txt

# The same run on the top's netlist, through the tile's own netlist
RESET_NETLIST_SOURCES = scripts/reset_four_state.py scripts/scan_shift.py scripts/netlist.py
check-reset-x-netlist: $(TILE_NETLIST) $(TOP_NETLIST) $(RESET_NETLIST_SOURCES)
	python3 scripts/reset_four_state.py --level sinr_top \
	  --netlist $(TOP_NETLIST) --block $(TILE_NETLIST) --out $(CHECKS_DIR)/reset_x/sinr_top_netlist

# A top copy whose reset pin register takes a constant 1 never resets a unit
check-reset-x-netlist-bad: $(TILE_NETLIST) $(TOP_NETLIST) $(RESET_NETLIST_SOURCES)
	mkdir -p $(CHECKS_DIR)/reset_x
	if python3 scripts/reset_four_state.py --level sinr_top \
	    --netlist $(TOP_NETLIST) --block $(TILE_NETLIST) --tie-pin-register 1 \
	    --out $(CHECKS_DIR)/reset_x/tied_pin_register > $(CHECKS_DIR)/reset_x/tied_pin_register.txt; then \
	  echo "reset check passed a top whose reset pin register ignores rst_n"; exit 1; \
	fi
	grep "^D of the reset pin register u_reset_pipeline.pin_rst_n" $(CHECKS_DIR)/reset_x/tied_pin_register.txt
	grep "^FAIL ingest_tready not low in reset" $(CHECKS_DIR)/reset_x/tied_pin_register.txt

# Flat timing of the top through the tiles' netlists, and the top with the
# tile as a Liberty block on the same pins. Routed levels add their SPEF.
FLAT_TOP_SPEF ?=
FLAT_TILE_SPEF ?=
CLOCK_TREE ?= 0
flat_timing_env = TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) TOP_SDC=constraints/sinr_top.func.sdc \
	SRAM_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib" \
	TOP_SPEF=$(FLAT_TOP_SPEF) TILE_SPEF=$(FLAT_TILE_SPEF) CLOCK_TREE=$(CLOCK_TREE) REPORT_DIR=$(CHECKS_DIR)/flat_timing

flat-timing: $(TILE_NETLIST) $(TOP_NETLIST) scripts/flat_timing.tcl
	mkdir -p $(CHECKS_DIR)/flat_timing
	status=0; \
	for corner in SS FF; do \
	  for view in flat block; do \
	    tile_lib=; [ $$view = block ] && tile_lib=views/sinr_tile_$$corner.lib; \
	    $(flat_timing_env) CORNER=$$corner TILE_LIB=$$tile_lib \
	      $(CHECK_STA) -log $(CHECKS_DIR)/flat_timing/$${view}_$$corner.log scripts/flat_timing.tcl > /dev/null 2>&1 \
	      || status=1; \
	    grep -E "^(corner|accumulator|u_tile|FAIL|PASS)" $(CHECKS_DIR)/flat_timing/$${view}_$$corner.log \
	      || { echo "FAIL no report in $(CHECKS_DIR)/flat_timing/$${view}_$$corner.log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# The accumulator-loop report of the routed levels, kept in runs/ under the name of its run
LOOP_RUN ?= top layout $(HANDOFF_RUN_sinr_top), tile layout $(HANDOFF_RUN_sinr_tile)
# It times the handed-off top in a folder beside it.
LOOP_CHECKS_DIR = $(HANDOFF_TOP)/checks
loop-report:
	rm -f $(LOOP_CHECKS_DIR)/flat_timing/accumulator_loops_SS.txt
	$(MAKE) BUILD_DIR_sinr_top=$(HANDOFF_TOP) CHECKS_DIR=$(LOOP_CHECKS_DIR) $(FINAL_CHECKS) \
	  FLAT_TOP_SPEF=$(HANDOFF_TOP)/final.spef flat-timing
	{ echo "make loop-report, flat timing of $(LOOP_RUN) (scripts/flat_timing.tcl)"; \
	  cat $(LOOP_CHECKS_DIR)/flat_timing/accumulator_loops_SS.txt; } > runs/accumulator_loops.txt

# The same session must fail with the period cut 100 ps, past the loops' worst
# slack, and with the SDC's derates taken out.
LOOP_BAD_DIR := $(CHECKS_DIR)/flat_timing/bad
LOOP_BAD_PERIOD := 578.168
loop-report-bad: $(TILE_NETLIST) $(TOP_NETLIST) scripts/flat_timing.tcl
	mkdir -p $(LOOP_BAD_DIR)
	sed 's/-period [0-9.]*/-period $(LOOP_BAD_PERIOD)/' constraints/sinr_top.func.sdc > $(LOOP_BAD_DIR)/short_period.sdc
	grep -q -- "-period $(LOOP_BAD_PERIOD) " $(LOOP_BAD_DIR)/short_period.sdc
	if $(flat_timing_env) TOP_SDC=$(LOOP_BAD_DIR)/short_period.sdc REPORT_DIR=$(LOOP_BAD_DIR) CORNER=SS TILE_LIB= \
	    $(CHECK_STA) -log $(LOOP_BAD_DIR)/short_period.log scripts/flat_timing.tcl > /dev/null 2>&1; then \
	  echo "flat timing passed the accumulator loops at $(LOOP_BAD_PERIOD) ps"; exit 1; \
	fi
	grep -m 1 "^FAIL u_tile0 accumulator loop .*: slack -" $(LOOP_BAD_DIR)/short_period.log
	sed '/set_timing_derate/d' constraints/sinr_top.func.sdc > $(LOOP_BAD_DIR)/no_derate.sdc
	! grep -q set_timing_derate $(LOOP_BAD_DIR)/no_derate.sdc
	if $(flat_timing_env) TOP_SDC=$(LOOP_BAD_DIR)/no_derate.sdc REPORT_DIR=$(LOOP_BAD_DIR) CORNER=SS TILE_LIB= \
	    $(CHECK_STA) -log $(LOOP_BAD_DIR)/no_derate.log scripts/flat_timing.tcl > /dev/null 2>&1; then \
	  echo "flat timing passed the accumulator loops without OCV"; exit 1; \
	fi
	grep "^FAIL OCV: u_tile0 " $(LOOP_BAD_DIR)/no_derate.log

# Clock arrivals of each level once it has a clock tree. The top's mean
# insertion at SS is held to its limit (ps) unless signoff/open_targets lists
# the miss under the level's clock_latency key.
CLOCK_STAGE ?= $(CHECK_STAGE)
CLOCK_LATENCY_LIMIT_sinr_top := 350
OPEN_TARGETS := signoff/open_targets
clock_report = LEVEL=$(1) CORNER=SS CLOCK_DB=$(2) CLOCK_SDC=constraints/$(1).func.sdc MACRO_LIBS="$(3)" \
	LATENCY_LIMIT=$(4) LATENCY_KEY=$(1):clock_latency OPEN_TARGETS=$(5) \
	$(CHECK_STA) -log $(CHECKS_DIR)/clock_report/$(6).log scripts/clock_report.tcl > /dev/null 2>&1
clock-report: scripts/clock_report.tcl
	mkdir -p $(CHECKS_DIR)/clock_report
	status=0; \
	$(foreach level,$(LEVELS),\
	$(call clock_report,$(level),$(call level_build,$(level))/$(CLOCK_STAGE).odb,$(MACRO_LIBS_SS_$(level)),$(CLOCK_LATENCY_LIMIT_$(level)),$(OPEN_TARGETS),$(level)) \
	  || status=1; \
	grep -E "^($(level)|registers|insertion|SRAM|block|FAIL|OPEN|PASS)" $(CHECKS_DIR)/clock_report/$(level).log \
	  || { echo "FAIL no report in $(CHECKS_DIR)/clock_report/$(level).log"; status=1; }; \
	) \
	exit $$status

# A placed tile has no clock tree, so the report must refuse it. The routed
# tile held to 100 ps must fail with no open-target row and pass with one.
clock-report-bad: scripts/clock_report.tcl
	mkdir -p $(CHECKS_DIR)/clock_report
	if $(call clock_report,sinr_tile,build/sinr_tile/6_placed.odb,,,,sinr_tile_placed) \
	    && ! grep -q "^FAIL" $(CHECKS_DIR)/clock_report/sinr_tile_placed.log; then \
	  echo "clock report passed a level without a clock tree"; exit 1; \
	fi
	grep "^FAIL sinr_tile: no clock tree" $(CHECKS_DIR)/clock_report/sinr_tile_placed.log
	if $(call clock_report,sinr_tile,build/sinr_tile/final.odb,,100,/dev/null,sinr_tile_over_limit); then \
	  echo "clock report passed a mean insertion over its limit with no open-target row"; exit 1; \
	fi
	grep "^FAIL sinr_tile: mean insertion .* limit 100 ps, not listed" $(CHECKS_DIR)/clock_report/sinr_tile_over_limit.log
	echo "sinr_tile:clock_latency  the case of make clock-report-bad" > $(CHECKS_DIR)/clock_report/open_targets_listed
	$(call clock_report,sinr_tile,build/sinr_tile/final.odb,,100,$(CHECKS_DIR)/clock_report/open_targets_listed,sinr_tile_listed) \
	  || { tail -3 $(CHECKS_DIR)/clock_report/sinr_tile_listed.log; exit 1; }
	grep "^OPEN sinr_tile: mean insertion .* limit 100 ps, listed as sinr_tile:clock_latency" \
	  $(CHECKS_DIR)/clock_report/sinr_tile_listed.log

# Pin directions for the netlist checks: the kit at SS, the tile's view and the SRAMs
NETLIST_LIBS = $(LIBS_SS) $(MACRO_LIBS_SS_sinr_top)

# Every signal port of each level meets a register on its own side of the pin
check-port-registers: $(TILE_NETLIST) $(TOP_NETLIST) scripts/port_registers.py scripts/netlist.py
	status=0; \
	for level in $(LEVELS); do \
	  python3 scripts/port_registers.py --level $$level --netlist $(CHECKS_DIR)/$$level/$(CHECK_STAGE).v \
	    --liberty $(NETLIST_LIBS) || status=1; \
	done; \
	exit $$status

# A tile copy whose op_valid also drives a NAND gate must fail
PORT_BAD_DIR := $(CHECKS_DIR)/port_registers
check-port-registers-bad: $(TILE_NETLIST) scripts/port_registers.py scripts/netlist.py
	mkdir -p $(PORT_BAD_DIR)
	sed 's/^endmodule/ NAND2xp5_ASAP7_75t_L port_nand (.A(op_valid), .B(1'"'"'b1), .Y(port_nand_out));\nendmodule/' \
	  $(TILE_NETLIST) > $(PORT_BAD_DIR)/op_valid_nand.v
	grep -q "port_nand (.A(op_valid)" $(PORT_BAD_DIR)/op_valid_nand.v
	if python3 scripts/port_registers.py --level sinr_tile --netlist $(PORT_BAD_DIR)/op_valid_nand.v \
	    --liberty $(NETLIST_LIBS) > $(PORT_BAD_DIR)/op_valid_nand.txt; then \
	  echo "port check passed op_valid into a NAND gate"; exit 1; \
	fi
	grep "^FAIL sinr_tile: op_valid (input) reaches NAND2xp5_ASAP7_75t_L port_nand/A" $(PORT_BAD_DIR)/op_valid_nand.txt

# Clock gates of each level and the registers behind them
check-clock-gating: $(TILE_NETLIST) $(TOP_NETLIST) scripts/clock_gating.py scripts/netlist.py
	status=0; \
	for level in $(LEVELS); do \
	  python3 scripts/clock_gating.py --level $$level --netlist $(CHECKS_DIR)/$$level/$(CHECK_STAGE).v \
	    --liberty $(NETLIST_LIBS) || status=1; \
	done; \
	exit $$status

# A tile copy with one gate's output left open must fail on that gate
GATING_BAD_DIR := $(CHECKS_DIR)/clock_gating
check-clock-gating-bad: $(TILE_NETLIST) scripts/clock_gating.py scripts/netlist.py
	mkdir -p $(GATING_BAD_DIR)
	sed '0,/\.GCLK(/s/\.GCLK([^)]*)/.GCLK(gate_left_open)/' $(TILE_NETLIST) > $(GATING_BAD_DIR)/open_gate.v
	grep -q "GCLK(gate_left_open)" $(GATING_BAD_DIR)/open_gate.v
	if python3 scripts/clock_gating.py --level sinr_tile --netlist $(GATING_BAD_DIR)/open_gate.v \
	    --liberty $(NETLIST_LIBS) > $(GATING_BAD_DIR)/open_gate.txt; then \
	  echo "clock gating check passed a gate that drives nothing"; exit 1; \
	fi
	grep "^FAIL sinr_tile: clock gate .* drives no register" $(GATING_BAD_DIR)/open_gate.txt

# Setup at SS and hold at FF of each port group, on the routed level with its
# SPEF. The top sees the tile through its Liberty view of the corner.
PORT_SLACK_DIR := $(CHECKS_DIR)/port_slack
SRAM_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
port_slack_env = LEVEL=$(1) CORNER=$(2) PORT_DB=$(call level_build,$(1))/$(CHECK_STAGE).odb \
	PORT_SPEF=$(call level_build,$(1))/$(CHECK_STAGE).spef

check-port-slack: scripts/port_slack.tcl
	mkdir -p $(PORT_SLACK_DIR)
	rm -f $(PORT_SLACK_DIR)/*.txt
	status=0; \
	$(foreach level,$(LEVELS),for corner in SS FF; do \
	    macro_libs=; [ $(level) = sinr_top ] && macro_libs="views/sinr_tile_$$corner.lib $(SRAM_LIB_FILES)"; \
	    $(call port_slack_env,$(level),$$corner) PORT_SDC=constraints/$(level).func.sdc MACRO_LIBS="$$macro_libs" \
	    REPORT_DIR=$(PORT_SLACK_DIR) $(CHECK_STA) -log $(PORT_SLACK_DIR)/$(level)_$$corner.log scripts/port_slack.tcl \
	      > /dev/null 2>&1 || status=1; \
	    grep -E "^(sinr_|level|FAIL|PASS)" $(PORT_SLACK_DIR)/$(level)_$$corner.log \
	      || { echo "FAIL no report in $(PORT_SLACK_DIR)/$(level)_$$corner.log"; status=1; }; \
	  done; ) \
	exit $$status

# The tile with its op_ input delay raised from 110 to 700 ps must miss setup
PORT_SLACK_BAD_DIR := $(PORT_SLACK_DIR)/bad
check-port-slack-bad: scripts/port_slack.tcl
	mkdir -p $(PORT_SLACK_BAD_DIR)
	sed 's/-max 110 \[get_ports {op_\*}\]/-max 700 [get_ports {op_*}]/' constraints/sinr_tile.func.sdc \
	  > $(PORT_SLACK_BAD_DIR)/op_budget_700.sdc
	grep -q -- "-max 700 \[get_ports {op_\*}\]" $(PORT_SLACK_BAD_DIR)/op_budget_700.sdc
	if $(call port_slack_env,sinr_tile,SS) PORT_SDC=$(PORT_SLACK_BAD_DIR)/op_budget_700.sdc MACRO_LIBS= \
	    REPORT_DIR=$(PORT_SLACK_BAD_DIR) $(CHECK_STA) -log $(PORT_SLACK_BAD_DIR)/op_budget_700.log scripts/port_slack.tcl \
	    > /dev/null 2>&1; then \
	  echo "port slack passed op_* at a 700 ps input delay"; exit 1; \
	fi
	grep "^FAIL sinr_tile op_\*: setup slack -" $(PORT_SLACK_BAD_DIR)/op_budget_700.log

# Hold tables of a level: paths at FF after the tree and before hold repair,
# after each stage's repair, and on sign-off's extracted parasitics
HOLD_LEVEL ?= sinr_top
HOLD_SPEF ?= $(SIGNOFF_OUT)/$(HOLD_LEVEL)/parasitics/FF.spef
HOLD_RUN ?= this build
HOLD_DIR = $(CHECKS_DIR)/hold/$(HOLD_LEVEL)
hold_paths = $(call level_env,$(HOLD_LEVEL)) $(call backend_env,$(HOLD_LEVEL)) HOLD_CORNER=FF \
	HOLD_DB=$(call level_build,$(HOLD_LEVEL))/$(1) HOLD_PARASITICS=$(2) HOLD_SLACK_LIMIT=$(3) HOLD_OUT=$(HOLD_DIR)/$(4).csv \
	$(CHECK_STA) -log $(HOLD_DIR)/$(4).log scripts/hold_paths.tcl > /dev/null 2>&1 \
	|| { tail -5 $(HOLD_DIR)/$(4).log; exit 1; }

hold-tables: scripts/hold_paths.tcl scripts/hold_tables.py
	mkdir -p $(HOLD_DIR)
	$(call hold_paths,7_cts.tree.odb,placement,16,tree)
	$(call hold_paths,7_cts.odb,placement,2000,cts)
	$(call hold_paths,8_route.global.odb,global_routing,2000,global)
	$(call hold_paths,final.odb,$(HOLD_SPEF),2000,signoff)
	python3 scripts/hold_tables.py --run "$(HOLD_RUN)" \
	  --margin $$(sed -n 's/^set hold_margin //p' $(BACKEND_TCL_$(HOLD_LEVEL))) \
	  --tree $(HOLD_DIR)/tree.csv --stage "after the tree=$(HOLD_DIR)/cts.csv" \
	  --stage "global route=$(HOLD_DIR)/global.csv" --signoff $(HOLD_DIR)/signoff.csv > $(HOLD_DIR)/tables.rst
	cat $(HOLD_DIR)/tables.rst

# Hold cells of each level after the tree, at global route and routed; the
# routed top must hold at most HOLD_CELLS_TOP, or list the miss as pending
HOLD_CELLS_TOP ?= 1500
hold-cells: scripts/hold_cells.py
	$(foreach level,$(LEVELS),for stage in 7_cts 8_route final; do \
	    python3 scripts/hold_cells.py --def build/$(level)/$$stage.def --stage "$(level) $$stage" \
	      $$([ $(level).$$stage = sinr_top.final ] && echo --max $(HOLD_CELLS_TOP) --key sinr_top:hold_cells) || exit 1; \
	  done; )

# The count must refuse a routed top over its limit that is not listed
hold-cells-bad: scripts/hold_cells.py
	if python3 scripts/hold_cells.py --def build/sinr_top/final.def --stage "sinr_top final" --max 10 \
	    --key sinr_top:hold_cells --pending /dev/null; then \
	  echo "hold cell count passed a top over its limit"; exit 1; \
	fi

# Power of the top by group (clock network, registers, combinational, hold
# cells, tiles, SRAMs) from the last whole sign-off run
POWER_RUN ?= this build
power-groups: scripts/power_groups.py
	python3 scripts/power_groups.py $(SIGNOFF_OUT)/sinr_top/power/instances.tsv \
	  --report $(SIGNOFF_OUT)/sinr_top/report.json --tile-report $(SIGNOFF_OUT)/sinr_tile/report.json \
	  --run "$(POWER_RUN)"

# Spare list of a level against its plan: level, DEF, layout run, output,
# and a plan other than the level's own
spare_list = python3 scripts/spare_list.py --def $(2) --lef $(CELL_LEFS) --level $(1) \
	--plan $(or $(5),flow/$(1)/spares.tcl) --run "$(3)" --out $(4)

# Spare lists of both routed levels into the run records. Each names the
# layout run that made its DEF.
SPARE_RUN_sinr_tile ?= $(HANDOFF_RUN_sinr_tile)
SPARE_RUN_sinr_top ?= $(HANDOFF_RUN_sinr_top)
spare-lists: scripts/spare_list.py
	$(call spare_list,sinr_tile,build/sinr_tile/final.def,$(SPARE_RUN_sinr_tile),runs/spares_sinr_tile.rst)
	$(call spare_list,sinr_top,build/sinr_top/final.def,$(SPARE_RUN_sinr_top),runs/spares_sinr_top.rst)

# The same lists of the stage that the checks read, 6_spares or later, into the checks folder
check-spares: scripts/spare_list.py
	mkdir -p $(CHECKS_DIR)/spares
	status=0; \
	$(foreach level,$(LEVELS),\
	  $(call spare_list,$(level),$(call level_build,$(level))/$(CHECK_STAGE).def,$(CHECK_STAGE),$(CHECKS_DIR)/spares/$(level).rst) \
	  || status=1; ) \
	exit $$status

# The list must refuse a spare whose inputs are only partly taken off its tie
spare-list-bad: scripts/spare_list.py tests/cases/spare_partly_tied.def
	mkdir -p $(CHECKS_DIR)
	if python3 scripts/spare_list.py --def tests/cases/spare_partly_tied.def --lef $(CELL_LEFS) --level bad \
	    --run none --out $(CHECKS_DIR)/spare_partly_tied.rst > $(CHECKS_DIR)/spare_partly_tied.txt; then \
	  echo "the spare list passed a partly tied spare"; exit 1; \
	fi
	grep "^FAIL  spare_bad_0_NAND2x1_0: inputs B still tied" $(CHECKS_DIR)/spare_partly_tied.txt

# A top whose feeder clusters all sit by seven feeders, two in feeder 5, must
# fail on feeder 6 alone
spare-clusters-bad: scripts/spare_list.py tests/cases/spare_feeder_without_cluster.def flow/sinr_top/spares.tcl
	mkdir -p $(CHECKS_DIR)
	if $(call spare_list,bad,tests/cases/spare_feeder_without_cluster.def,none,\
	    $(CHECKS_DIR)/spare_feeder_without_cluster.rst,flow/sinr_top/spares.tcl) \
	    > $(CHECKS_DIR)/spare_feeder_without_cluster.txt; then \
	  echo "the spare list passed a feeder without a cluster"; exit 1; \
	fi
	grep "^FAIL" $(CHECKS_DIR)/spare_feeder_without_cluster.txt
	test "$$(grep -c "^FAIL" $(CHECKS_DIR)/spare_feeder_without_cluster.txt)" -eq 1
	grep -q "^FAIL  u_feeder6 has no feeder cluster within 100 um" $(CHECKS_DIR)/spare_feeder_without_cluster.txt

# test=reset_at_channel_end must pass on the RTL and fail on a copy whose
# channel flags reset never clears. The simulator exits 0 either way, so
# the verdict is read from the last line of each log.
FLAG_FAULT_DIR := $(CHECKS_DIR)/flag_reset_fault
flag_bench = command=$$(echo "$$CHECK_SIM_RTL" | sed -e 's|{filelist}|$(1)|' -e 's|{top}|sinr_top_flags_tb|'); \
	$$command +test=reset_at_channel_end > $(2) 2>&1 || true

flag-reset-bad: tests/cases/flag_reset_fault.patch tb/sinr_top_flags_tb.sv tb/sinr_top_tb.f
	rm -rf $(FLAG_FAULT_DIR)
	mkdir -p $(FLAG_FAULT_DIR)
	cp -r rtl $(FLAG_FAULT_DIR)/
	patch -p1 -s -d $(FLAG_FAULT_DIR) < tests/cases/flag_reset_fault.patch
	sed 's|^tb/sinr_top_tb.sv|tb/sinr_top_flags_tb.sv|' tb/sinr_top_tb.f > $(FLAG_FAULT_DIR)/clean.f
	sed 's|^rtl/|$(FLAG_FAULT_DIR)/rtl/|' $(FLAG_FAULT_DIR)/clean.f > $(FLAG_FAULT_DIR)/fault.f
	$(call flag_bench,$(FLAG_FAULT_DIR)/clean.f,$(FLAG_FAULT_DIR)/clean.log)
	tail -1 $(FLAG_FAULT_DIR)/clean.log | grep -q "^BENCH PASS" || { tail -5 $(FLAG_FAULT_DIR)/clean.log; exit 1; }
	$(call flag_bench,$(FLAG_FAULT_DIR)/fault.f,$(FLAG_FAULT_DIR)/fault.log)
	grep -m 3 "BENCH FAIL cycle .* result beat .* expected" $(FLAG_FAULT_DIR)/fault.log
	tail -1 $(FLAG_FAULT_DIR)/fault.log | grep -q "^BENCH FAIL"

# The precoder read-once rule leaves every result unchanged, so the workload
# passes on a copy that reads every chunk, and only the feeder's assertion
# can see it. The simulator then ends with an error, where the RTL passes.
PRECODER_FAULT_DIR := $(CHECKS_DIR)/precoder_read_fault
workload_bench = command=$$(echo "$$CHECK_SIM_RTL" | sed -e 's|{filelist}|$(1)|' -e 's|{top}|sinr_top_tb|'); \
	$$command +test=workload +period_ns=0.678168 > $(2) 2>&1; echo "exit $$?" >> $(2)

precoder-read-bad: tests/cases/precoder_read_fault.patch tb/sinr_top_tb.f
	rm -rf $(PRECODER_FAULT_DIR)
	mkdir -p $(PRECODER_FAULT_DIR)
	cp -r rtl $(PRECODER_FAULT_DIR)/
	patch -p1 -s -d $(PRECODER_FAULT_DIR) < tests/cases/precoder_read_fault.patch
	sed 's|^rtl/|$(PRECODER_FAULT_DIR)/rtl/|' tb/sinr_top_tb.f > $(PRECODER_FAULT_DIR)/fault.f
	$(call workload_bench,tb/sinr_top_tb.f,$(PRECODER_FAULT_DIR)/clean.log)
	grep -q "^BENCH PASS" $(PRECODER_FAULT_DIR)/clean.log && grep -q "^exit 0$$" $(PRECODER_FAULT_DIR)/clean.log \
	  || { tail -5 $(PRECODER_FAULT_DIR)/clean.log; exit 1; }
	$(call workload_bench,$(PRECODER_FAULT_DIR)/fault.f,$(PRECODER_FAULT_DIR)/fault.log)
	grep -q "^BENCH PASS" $(PRECODER_FAULT_DIR)/fault.log || { tail -5 $(PRECODER_FAULT_DIR)/fault.log; exit 1; }
	! grep -q "^exit 0$$" $(PRECODER_FAULT_DIR)/fault.log
	grep -c "feeder.sv" $(PRECODER_FAULT_DIR)/fault.log
