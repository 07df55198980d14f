# Dessau-SINR build: synthesis, layout, views, hand-off and checks

SHELL := /bin/bash
LEVELS := sinr_tile sinr_top
SIGNOFF_OUT := build/signoff

.PHONY: all synth tile top views pictures early check-floorplan check-floorplan-bad check-slack check-slack-bad ci handoff handoff-bad path-excerpts signoff vectors images clean
.DELETE_ON_ERROR:
.SECONDARY:

all: routed routed-top views

include tools/flow.mk
include $(wildcard flow/*/config.mk)
include scripts/checks.mk
include flow/backend.mk
include tools/equiv.mk

HANDOFF_TOP := build/sinr_top

synth: $(foreach level,$(LEVELS),build/$(level)/synth.v)

tile: build/sinr_tile/6_placed.odb

top: build/sinr_top/6_placed.odb

# Views of the placed tile, committed under views/
views: build/sinr_tile/views/done
	cp build/sinr_tile/views/sinr_tile.lef build/sinr_tile/views/sinr_tile_{SS,TT,FF}.lib views/

# Pictures of placed levels
build/%/6_placed.png: build/%/6_placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=build/$*/6_placed.def IMAGE=$@ $(call level_env,$*) \
	  openroad -no_splash -exit flow/picture.tcl > build/$*/picture.log 2>&1 || { tail -20 build/$*/picture.log; exit 1; }

pictures: $(foreach level,$(LEVELS),build/$(level)/6_placed.png)

# Constraints and taps of each placed level
early: $(foreach level,$(LEVELS),build/$(level)/6_placed.odb)
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early build/$$level/6_placed.def -j $(THREADS) || exit 1; \
	done

# Floorplan and scan targets of each placed level
check-floorplan: $(foreach level,$(LEVELS),build/$(level)/6_placed.odb)
	for level in $(LEVELS); do \
	  python3 scripts/check_floorplan.py --level $$level --def build/$$level/6_placed.def || exit 1; \
	done

# The check must reject a tile whose pins sit on its north edge, and say why
check-floorplan-bad:
	if python3 scripts/check_floorplan.py --level sinr_tile --def tests/cases/check_floorplan_north_pins.def \
	    > build/check_floorplan_north_pins.txt; then \
	  echo "check_floorplan passed a tile with its pins on the north edge"; exit 1; \
	fi
	grep "^FAIL  pin side" build/check_floorplan_north_pins.txt

# Setup slack of each level at a stage, and hold at SS and FF after the tree; a
# miss must stand in signoff/pending. The routed level is read from its
# timing at each corner, a session each on its extracted wires. The routing
# stage's log holds only its global-route figures, which its own start
# limits judge, so it is no stage of this gate.
SLACK_STAGE ?= 6_placed
HOLD_STAGES := 7_cts final
HOLD_CORNERS_ARG := --hold-corners SS,FF
slack_files = $(if $(filter final,$(SLACK_STAGE)),$(1)/final_SS.timing $(1)/final_FF.timing,$(1)/$(SLACK_STAGE).log)
check-slack: $(foreach level,$(LEVELS),$(call level_build,$(level))/$(SLACK_STAGE).odb \
    $(filter %.timing,$(call slack_files,$(call level_build,$(level)))))
	status=0; \
	$(foreach level,$(LEVELS),\
	  python3 scripts/check_stage_slack.py --level $(level) $(addprefix --log ,$(call slack_files,$(call level_build,$(level)))) \
	    $(if $(filter $(SLACK_STAGE),$(HOLD_STAGES)),$(HOLD_CORNERS_ARG)) || status=1; ) \
	exit $$status

# The slack check must reject an unlisted miss: setup, hold, hold at FF alone
# beside a clean SS, and a routed level read at one corner only
check-slack-bad:
	if python3 scripts/check_stage_slack.py --level sinr_tile --log tests/cases/stage_slack_negative.log --pending /dev/null; then \
	  echo "slack check passed an unlisted setup miss"; exit 1; \
	fi
	if python3 scripts/check_stage_slack.py --level sinr_tile --log tests/cases/stage_hold_negative.log --pending /dev/null; then \
	  echo "slack check passed an unlisted hold miss"; exit 1; \
	fi
	python3 scripts/check_stage_slack.py --level sinr_tile --log tests/cases/stage_final_SS.timing --pending /dev/null
	if python3 scripts/check_stage_slack.py --level sinr_tile --log tests/cases/stage_final_SS.timing \
	    --log tests/cases/stage_final_FF_hold_negative.timing $(HOLD_CORNERS_ARG) --pending /dev/null \
	    > build/stage_final_FF_hold_negative.txt; then \
	  echo "slack check passed an unlisted hold miss at FF"; exit 1; \
	fi
	grep "^FAIL .*hold -0.8 ps (FF) not listed" build/stage_final_FF_hold_negative.txt
	if python3 scripts/check_stage_slack.py --level sinr_tile --log tests/cases/stage_final_SS.timing \
	    $(HOLD_CORNERS_ARG) --pending /dev/null > build/stage_final_SS_only.txt; then \
	  echo "slack check passed a routed level timed at SS alone"; exit 1; \
	fi
	grep "^FAIL sinr_tile: no hold slack at FF" build/stage_final_SS_only.txt

# The README's pictures, reduced from the routed levels' pictures
images: $(HANDOFF_TOP)/final.png build/sinr_tile/final.png
	convert $(HANDOFF_TOP)/final.png -resize 800x -strip -colors 64 doc/images/sinr_top.png
	convert build/sinr_tile/final.png -resize 500x -strip -colors 64 doc/images/sinr_tile.png

# Test vectors from the model
vectors:
	python3 model/gen_cases.py

# Hand-off of the top, with the tile's models behind it. The runs name the
# layouts that the files come from, for the manifest.
HANDOFF := build/handoff
HANDOFF_DIR_sinr_top = $(HANDOFF_TOP)
HANDOFF_DIR_sinr_tile = build/sinr_tile
HANDOFF_WORK = $(HANDOFF_TOP)/handoff
HANDOFF_MODES := func scan_shift
HANDOFF_RUN_sinr_top ?= R23
HANDOFF_RUN_sinr_tile ?= R20
CORNERS := SS TT FF

# The run labels as a file that changes only with them, so that a new label
# remakes every file that carries it
HANDOFF_LABEL = $(HANDOFF_WORK)/run.label
$(HANDOFF_LABEL): FORCE
	mkdir -p $(@D)
	echo "sinr_top $(HANDOFF_RUN_sinr_top), sinr_tile $(HANDOFF_RUN_sinr_tile)" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# Hand-off name, source, make target and run of each file
handoff_views = $(1).gds:$(HANDOFF_DIR_$(1))/final.gds:$(HANDOFF_DIR_$(1))/final.gds:$(HANDOFF_RUN_$(1)) \
	$(1).v:$(HANDOFF_DIR_$(1))/final.v:$(HANDOFF_DIR_$(1))/final.v:$(HANDOFF_RUN_$(1)) \
	$(1).spef:$(HANDOFF_DIR_$(1))/final.spef:$(HANDOFF_DIR_$(1))/final.spef:$(HANDOFF_RUN_$(1)) \
	$(1).lef:$(HANDOFF_DIR_$(1))/views/$(1).lef:$(HANDOFF_DIR_$(1))/views/done:$(HANDOFF_RUN_$(1)) \
	$(foreach corner,$(CORNERS),$(1)_$(corner).lib:$(HANDOFF_DIR_$(1))/views/$(1)_$(corner).lib:$(HANDOFF_DIR_$(1))/views/done:$(HANDOFF_RUN_$(1)))
handoff_sdc = sinr_top.$(1).sdc:$(HANDOFF_WORK)/sinr_top.$(1).sdc:$(HANDOFF_WORK)/sinr_top.$(1).sdc:$(HANDOFF_RUN_sinr_top)
HANDOFF_FILES := $(call handoff_views,sinr_top) $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(mode))) \
	$(call handoff_views,sinr_tile)
handoff_field = $(word $(2),$(subst :, ,$(1)))

handoff_env = LEVEL=sinr_top NETLIST=$(HANDOFF_TOP)/final.v SPEF=$(HANDOFF_TOP)/final.spef \
	MACRO_LIBS_SS="$(MACRO_LIBS_SS_sinr_top)" MACRO_LIBS_TT="$(MACRO_LIBS_TT_sinr_top)" MACRO_LIBS_FF="$(MACRO_LIBS_FF_sinr_top)"
HANDOFF_INPUTS = $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef $(HANDOFF_LABEL) \
	$(sort $(MACRO_LIBS_SS_sinr_top) $(MACRO_LIBS_TT_sinr_top) $(MACRO_LIBS_FF_sinr_top))

# Each mode's SDC with its port budgets resolved, then read back without the
# sign-off helper, which must give the same constraints and port timing
$(HANDOFF_WORK)/sinr_top.%.sdc: constraints/sinr_top.%.sdc $(HANDOFF_INPUTS) \
    scripts/handoff_sdc.tcl scripts/handoff_sdc_check.tcl scripts/handoff_ports.tcl
	mkdir -p $(@D)
	$(handoff_env) MODE_SDC=$< OUT=$@.new RUN="layout $(HANDOFF_RUN_sinr_top)" \
	  sta -no_splash -exit scripts/handoff_sdc.tcl > $(@D)/$*.write.log 2>&1 || { tail -20 $(@D)/$*.write.log; exit 1; }
	$(handoff_env) SDC=$@.new \
	  sta -no_splash -exit scripts/handoff_sdc_check.tcl > $(@D)/$*.check.log 2>&1 || { tail -20 $(@D)/$*.check.log; exit 1; }
	grep -E "^(constraints|ports):" $(@D)/$*.check.log
	mv $@.new.ports $@.ports
	mv $@.new $@

# Clock insertion delay and port figures, one corner a session on the func SDC
$(HANDOFF_WORK)/clock_%.txt: $(HANDOFF_WORK)/sinr_top.func.sdc scripts/handoff_clock.tcl
	$(handoff_env) CORNER=$* SDC=$< OUT=$@.tmp \
	  sta -no_splash -exit scripts/handoff_clock.tcl > $(@D)/clock_$*.log 2>&1 || { tail -20 $(@D)/clock_$*.log; exit 1; }
	mv $@.tmp $@

# The top's Liberty arcs on the stream ports beside the func budgets
$(HANDOFF_WORK)/port_budgets.rst: $(HANDOFF_TOP)/views/done $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/clock_$(corner).txt) \
    constraints/sinr_top.func.sdc scripts/port_budgets.py $(HANDOFF_LABEL)
	python3 scripts/port_budgets.py $(foreach corner,$(CORNERS),\
	  --lib $(corner)=$(HANDOFF_TOP)/views/sinr_top_$(corner).lib --clock $(corner)=$(HANDOFF_WORK)/clock_$(corner).txt) \
	  --sdc constraints/sinr_top.func.sdc --run "the hand-off views of layout $(HANDOFF_RUN_sinr_top)" --out $@

# The tile's views must be those the top was built and timed with
handoff: $(foreach file,$(HANDOFF_FILES),$(call handoff_field,$(file),3)) $(HANDOFF_WORK)/port_budgets.rst scripts/handoff_manifest.py
	for file in sinr_tile.lef $(foreach corner,$(CORNERS),sinr_tile_$(corner).lib); do \
	  cmp views/$$file build/sinr_tile/views/$$file || exit 1; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(foreach file,$(HANDOFF_FILES),cp $(call handoff_field,$(file),2) $(HANDOFF)/$(call handoff_field,$(file),1);)
	python3 scripts/handoff_manifest.py --dir $(HANDOFF) --level sinr_top \
	  $(foreach file,$(HANDOFF_FILES),--file $(call handoff_field,$(file),1):$(call handoff_field,$(file),3):$(call handoff_field,$(file),4))

# The manifest must refuse an empty view, and the SDC check a budget changed after writing
HANDOFF_BAD := build/handoff_bad
handoff-bad: $(HANDOFF_WORK)/sinr_top.func.sdc scripts/handoff_manifest.py
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/views
	cp $(HANDOFF_TOP)/views/sinr_top_SS.lib $(HANDOFF_BAD)/views/
	touch $(HANDOFF_BAD)/views/sinr_top_FF.lib
	if python3 scripts/handoff_manifest.py --dir $(HANDOFF_BAD)/views --level sinr_top \
	    --file sinr_top_SS.lib:views:R9 --file sinr_top_FF.lib:views:R9 > $(HANDOFF_BAD)/manifest.txt; then \
	  echo "manifest passed an empty view"; exit 1; \
	fi
	grep "^FAIL .*sinr_top_FF.lib is empty" $(HANDOFF_BAD)/manifest.txt
	sed '0,/^set_input_delay 305.0000 /s//set_input_delay 300.0000 /' $< > $(HANDOFF_BAD)/sinr_top.func.sdc
	cp $<.ports $(HANDOFF_BAD)/sinr_top.func.sdc.ports
	if $(handoff_env) SDC=$(HANDOFF_BAD)/sinr_top.func.sdc \
	    sta -no_splash -exit scripts/handoff_sdc_check.tcl > $(HANDOFF_BAD)/check.log 2>&1; then \
	  echo "SDC check passed a changed input delay"; exit 1; \
	fi
	grep "port figures differ" $(HANDOFF_BAD)/check.log

# Every level from the checkout to GDS, then sign-off and the project's own checks.
# Sign-off compares the tile's committed views with views built afresh.
FINAL_CHECKS = CHECK_STAGE=final SLACK_STAGE=final CLOCK_TREE=1 \
	FLAT_TOP_SPEF=$(call level_build,sinr_top)/final.spef FLAT_TILE_SPEF=build/sinr_tile/final.spef
# SIGNOFF_ARGS=--record writes the figures into runs/signoff.csv instead of comparing with it
SIGNOFF_ARGS ?=
signoff: build/sinr_tile/final.gds build/sinr_tile/views/done build/sinr_top/final.gds
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) $(FINAL_CHECKS) check-slack checks check-reset-x-netlist clock-report check-floorplan check-spares \
	  hold-cells equiv || status=1; \
	exit $$status

# The three worst setup paths at SS and hold paths at FF of each level's whole sign-off run
path-excerpts: scripts/path_excerpt.py
	mkdir -p $(CHECKS_DIR)
	for level in $(LEVELS); do \
	  python3 scripts/path_excerpt.py --report $(SIGNOFF_OUT)/$$level/timing/func/SS/setup.rpt \
	    --title "$$level, setup at SS, mode func" && echo && \
	  python3 scripts/path_excerpt.py --report $(SIGNOFF_OUT)/$$level/timing/func/FF/hold.rpt \
	    --title "$$level, hold at FF, mode func" && echo || exit 1; \
	done > $(CHECKS_DIR)/paths.rst

# What CI runs on every landing
ci:
	python3 -m pytest -q tests/test_model.py
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(SIGNOFF_OUT)/$$level.bench || exit 1; \
	done
	$(MAKE) flag-reset-bad precoder-read-bad spare-list-bad spare-clusters-bad
	$(MAKE) tile top
	$(MAKE) early check-floorplan check-floorplan-bad check-slack check-slack-bad
	$(MAKE) build/sinr_tile/final.gds build/sinr_top/final.gds
	$(MAKE) $(FINAL_CHECKS) check-slack checks clock-report clock-report-bad loop-report-bad equiv equiv-bad \
	  check-port-registers-bad check-clock-gating-bad check-port-slack-bad hold-cells hold-cells-bad check-spares

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))
