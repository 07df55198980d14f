# ECO 1: the channel flags, made in metal only on the spare top's routed
# database. The frozen RTL, model and testbench are copied under build/ and
# patched there, so that the rest of the Makefile still builds the base.

ECO1_SRC := build/eco1/src
ECO1_CASES := build/eco1/cases

# Patched RTL
$(ECO1_SRC)/rtl.done: eco/rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(ECO1_SRC)/rtl
	mkdir -p $(ECO1_SRC)
	cp -r rtl $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < eco/rtl.patch
	touch $@

$(ECO1_SRC)/rtl/%.sv: $(ECO1_SRC)/rtl.done ;

# Patched model and testbench, and the vectors of the new cases
$(ECO1_SRC)/done: $(ECO1_SRC)/rtl.done eco/model.patch eco/tb.patch $(wildcard model/*.py tests/*.py tests/cases/*) tb/sinr_top_tb.sv
	rm -rf $(ECO1_SRC)/model $(ECO1_SRC)/tests $(ECO1_SRC)/tb $(ECO1_CASES)
	mkdir -p $(ECO1_SRC)/tb $(ECO1_SRC)/tests $(ECO1_CASES)
	cp -r model $(ECO1_SRC)/
	cp -r tests/*.py tests/cases $(ECO1_SRC)/tests/
	cp tb/sinr_top_tb.sv $(ECO1_SRC)/tb/sinr_top_eco1_tb.sv
	patch -p1 -s -d $(ECO1_SRC) < eco/model.patch
	patch -p1 -s -d $(ECO1_SRC) < eco/tb.patch
	python3 $(ECO1_SRC)/model/gen_cases.py --eco1 --out $(ECO1_CASES)
	touch $@

$(ECO1_SRC)/tb/sinr_top_eco1_tb.sv $(ECO1_SRC)/model/sinr_model.py: $(ECO1_SRC)/done ;

.PHONY: eco1-sources eco1-flag-reset-bad
eco1-sources: $(ECO1_SRC)/done

# test=reset_at_channel_end must fail on a copy of the patched RTL whose
# flags are never cleared by reset (they start at zero instead)
ECO1_FAULT := build/eco1/flag_reset_fault
eco1-flag-reset-bad: $(ECO1_SRC)/done eco/flag_reset_fault.patch tb/sinr_top_tb.f
	rm -rf $(ECO1_FAULT)
	mkdir -p $(ECO1_FAULT)
	cp -r $(ECO1_SRC)/rtl $(ECO1_FAULT)/
	patch -p1 -s -d $(ECO1_FAULT) < eco/flag_reset_fault.patch
	sed -e 's|^rtl/|$(ECO1_FAULT)/rtl/|' -e 's|^tb/sinr_top_tb.sv|$(ECO1_SRC)/tb/sinr_top_eco1_tb.sv|' \
	  tb/sinr_top_tb.f > $(ECO1_FAULT)/bench.f
	command=$$(echo "$$CHECK_SIM_RTL" | sed -e 's|{filelist}|$(ECO1_FAULT)/bench.f|' -e 's|{top}|sinr_top_eco1_tb|'); \
	  $$command +test=reset_at_channel_end +period_ns=0.678168 > $(ECO1_FAULT)/bench.log 2>&1 || true
	grep -m 3 "BENCH FAIL" $(ECO1_FAULT)/bench.log
	tail -1 $(ECO1_FAULT)/bench.log | grep -q "^BENCH FAIL"

# Synthesis of the patched RTL, with the top's settings, for sign-off's
# equivalence check of the ECO netlist
SYNTH_BLACKBOXES_sinr_top_eco1 = $(SYNTH_BLACKBOXES_sinr_top)
SYNTH_EXTRA_LIBS_sinr_top_eco1 = $(SYNTH_EXTRA_LIBS_sinr_top)
SYNTH_EXTRA_INPUTS_sinr_top_eco1 = $(SYNTH_EXTRA_INPUTS_sinr_top)

# Spare cells for a metal-only change: the patched RTL synthesized with the
# candidate spare types alone, and the patch cone counted by type. Flops stay
# the synthesis's own, since layout swaps every flop to SDFHx1.
ECO1_REMAP := build/eco1/remap
ECO1_SPARE_TYPES := INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 AND3x1 NOR3x1 AND5x1 \
	AO21x1 AO22x1 AOI22x1 OA21x2 OAI21x1 OA222x2 XOR2x1
ECO1_SPARE_CELLS := $(addsuffix _ASAP7_75t_L,$(ECO1_SPARE_TYPES) DFFHQNx1)
liberty_cells = $(shell zcat -f $(1) | sed -n 's/^ *cell *. *"\{0,1\}\([A-Za-z0-9]*_ASAP7_75t_[A-Z]*\).*/\1/p')
SYNTH_DONT_USE_eco1_remap = $(filter-out $(ECO1_SPARE_CELLS),$(call liberty_cells,$(LIBS_SS)))

$(ECO1_REMAP)/synth.v: tools/synth.tcl designs/sinr_top_eco1.json constraints/sinr_top_eco1.flow.sdc \
    $$(call design_files,sinr_top_eco1) $$(SYNTH_EXTRA_INPUTS_sinr_top_eco1)
	$(call synthesize,sinr_top_eco1,$@,eco1_remap)

.PHONY: eco1-patch-mix
eco1-patch-mix: $(ECO1_REMAP)/synth.v scripts/patch_mix.py scripts/netlist.py
	python3 scripts/patch_mix.py --netlist $< --liberty $(LIBS_SS) $(SYNTH_EXTRA_LIBS_sinr_top_eco1) \
	  --spares $(ECO1_SPARE_CELLS) > $(ECO1_REMAP)/patch_mix.rst
	cat $(ECO1_REMAP)/patch_mix.rst

# The ECO on the spare top's routed database, then the final checks and
# outputs of the routed top
ECO1_DIR := build/sinr_top_eco1

$(ECO1_DIR)/eco.odb: build/sinr_top/final.odb build/sinr_top/final.spef flow/sinr_top/eco1.tcl flow/open_corners.tcl \
    flow/save.tcl constraints/sinr_top.flow.sdc $(BACKEND_TCL_sinr_top) $(ROUTED_REPAIR_TCL)
	mkdir -p $(@D)
	START_SPEF=build/sinr_top/final.spef $(call backend_env,sinr_top) $(call run_stage,sinr_top,sinr_top/eco1,$<,$@)

$(ECO1_DIR)/final.odb: $(ECO1_DIR)/eco.odb flow/finish.tcl flow/open.tcl $(BACKEND_TCL_sinr_top)
	$(call backend_env,sinr_top) $(call run_stage,sinr_top,finish,$<,$@)

$(ECO1_DIR)/final.def $(ECO1_DIR)/final.v $(ECO1_DIR)/final.spef: $(ECO1_DIR)/final.odb ;

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.def build/sinr_tile/final.gds flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --tech $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(abspath views/sinr_tile.lef) \
	  --gds $(CELL_GDS) $(abspath build/sinr_tile/final.gds) --out $@.tmp > $(ECO1_DIR)/gds.log 2>&1 \
	  || { tail -5 $(ECO1_DIR)/gds.log; exit 1; }
	mv $@.tmp $@

$(ECO1_DIR)/final.png: $(ECO1_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(call level_env,sinr_top) \
	  openroad -no_splash -exit flow/picture.tcl > $(ECO1_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/final_picture.log; exit 1; }

.PHONY: eco1 eco1-routed
eco1-routed: $(ECO1_DIR)/final.def
eco1: $(ECO1_DIR)/final.gds $(ECO1_DIR)/final.png

# Equivalence of the ECO netlist with the patched RTL. The ECO's synthesized
# netlist can be newer than its layout, so the proof names the netlist.
EQUIV_SOURCE_sinr_top_eco1 = $(ECO1_DIR)/final.v
# The taken spare flops keep their names in the layout; the ECO stage's
# register map names the RTL register of each for the proof's pairing.
EQUIV_OPTIONS_sinr_top_eco1 = --rename $(ECO1_DIR)/register_map.txt
$(eval $(call equiv_level,sinr_top_eco1))

# The changed region with the taken spares marked, for the README
$(ECO1_DIR)/eco1_region.png: $(ECO1_DIR)/final.def flow/sinr_top/eco1_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(call level_env,sinr_top) \
	  openroad -no_splash -exit flow/sinr_top/eco1_picture.tcl > $(ECO1_DIR)/eco1_picture.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/eco1_picture.log; exit 1; }

# The project's own checks on the ECO top, beside the tile, in a folder of
# their own. The reset check simulates the patched RTL and the ECO netlist.
ECO1_CHECKS_DIR := build/checks_eco1
ECO1_CHECK_VARS = BUILD_DIR_sinr_top=$(ECO1_DIR) CHECKS_DIR=$(ECO1_CHECKS_DIR)

.PHONY: eco1-checks eco1-hold-cells eco1-route-changes
eco1-checks: $(ECO1_DIR)/final.def $(ECO1_SRC)/rtl.done
	status=0; \
	$(MAKE) $(ECO1_CHECK_VARS) $(FINAL_CHECKS) FLAT_TOP_SPEF=$(ECO1_DIR)/final.spef DESIGN_sinr_top=sinr_top_eco1 \
	  check-slack checks check-reset-x-netlist clock-report || status=1; \
	$(MAKE) eco1-hold-cells || status=1; \
	$(MAKE) eco1-route-changes || status=1; \
	$(MAKE) equiv-sinr_top_eco1 || status=1; \
	exit $$status

# Hold cells of the ECO top: the released ones must all stay, the ECO's own
# are counted apart
eco1-hold-cells: $(ECO1_DIR)/final.def build/sinr_top/final.def scripts/hold_cells.py
	python3 scripts/hold_cells.py --def $(ECO1_DIR)/final.def --start build/sinr_top/final.def \
	  --stage "sinr_top_eco1 final" --max $(HOLD_CELLS_TOP) --key sinr_top:hold_cells

# Released nets whose wiring the ECO changed, each with its likely cause
eco1-route-changes: $(ECO1_DIR)/final.def build/sinr_top/final.def scripts/route_changes.py
	mkdir -p $(ECO1_CHECKS_DIR)
	python3 scripts/route_changes.py build/sinr_top/final.def $(ECO1_DIR)/final.def --list > $(ECO1_CHECKS_DIR)/route_changes.txt
	sed -n '1,12p' $(ECO1_CHECKS_DIR)/route_changes.txt

# Abstract and timing views of the ECO top, named as the top
$(ECO1_DIR)/views/done: $(ECO1_DIR)/final.odb flow/views.tcl constraints/sinr_top.flow.sdc \
    $(MACRO_LIBS_SS_sinr_top) $(MACRO_LIBS_TT_sinr_top) $(MACRO_LIBS_FF_sinr_top)
	$(call write_views,sinr_top,$<,$(@D))
	touch $@

# Spare lists of both levels and of the ECO top, into the run records. Each
# names the layout run that made its DEF.
SPARE_RUN_sinr_tile ?= $(HANDOFF_RUN_sinr_tile)
SPARE_RUN_sinr_top ?= R21
.PHONY: spare-lists spare-list-bad
spare-lists: build/sinr_tile/final.def build/sinr_top/final.def $(ECO1_DIR)/final.def $(ECO1_DIR)/eco.log scripts/spare_list.py
	python3 scripts/spare_list.py --def build/sinr_tile/final.def --lef $(CELL_LEFS) --level sinr_tile \
	  --run $(SPARE_RUN_sinr_tile) --out runs/spares_sinr_tile.rst
	python3 scripts/spare_list.py --def build/sinr_top/final.def --lef $(CELL_LEFS) --level sinr_top \
	  --run $(SPARE_RUN_sinr_top) --out runs/spares_sinr_top.rst
	python3 scripts/spare_list.py --def $(ECO1_DIR)/final.def --lef $(CELL_LEFS) --level sinr_top_eco1 \
	  --run $(HANDOFF_RUN_sinr_top) --eco-log $(ECO1_DIR)/eco.log --out runs/spares_sinr_top_eco1.rst

# The list must refuse a spare whose inputs are only partly taken off its tie
spare-list-bad: scripts/spare_list.py tests/cases/spare_partly_tied.def
	mkdir -p build/checks
	if python3 scripts/spare_list.py --def tests/cases/spare_partly_tied.def --lef $(CELL_LEFS) --level bad \
	    --run none --out build/checks/spare_partly_tied.rst > build/checks/spare_partly_tied.txt; then \
	  echo "the spare list passed a partly tied spare"; exit 1; \
	fi
	grep "^FAIL  spare_bad_0_NAND2x1_0: inputs B still tied" build/checks/spare_partly_tied.txt

# The proof must not pass the ECO netlist when the register map swaps one
# user's copies in slots 0 and 1, so the pairing rests on the logic. The
# checker answers that case with no proof (exit 2) rather than a difference.
ECO1_MAP_BAD := build/sinr_top_eco1/register_map_swapped.txt
.PHONY: equiv-sinr_top_eco1-bad
equiv-sinr_top_eco1-bad: tools/equiv_job.py
	awk '/slot_written\[0\]/ {n++; if (n == 1) {first = $$2; keep = $$0; next} if (n == 2) {print $$1, first; split(keep, w, " "); print w[1], $$2; next}} {print}' \
	  $(ECO1_DIR)/register_map.txt > $(ECO1_MAP_BAD)
	test "$$(wc -l < $(ECO1_MAP_BAD))" -eq "$$(wc -l < $(ECO1_DIR)/register_map.txt)"
	! cmp -s $(ECO1_MAP_BAD) $(ECO1_DIR)/register_map.txt
	@$(call equiv_run,sinr_top_eco1,$(ECO1_DIR)/equiv_bad,--rename $(ECO1_MAP_BAD)); \
	if [ $$status -ne 1 ] && [ $$status -ne 2 ]; then echo "the proof did not run to a verdict"; exit 1; fi; \
	grep -q "Verdict: \(NOT\|INCONCLUSIVE\)" $(ECO1_DIR)/equiv_bad/eqcheck.out \
	  || { echo "the proof gave no verdict against the swapped register map"; exit 1; }; \
	echo "the swapped register map is not proved equal (exit $$status), as it must not be"
