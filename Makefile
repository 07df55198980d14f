# Dessau-SINR build: synthesis, layout to placement, views and checks

SHELL := /bin/bash
LEVELS := sinr_tile sinr_top
SIGNOFF_OUT := build/signoff

.PHONY: all synth tile top views pictures early check-floorplan check-floorplan-bad check-slack check-slack-bad ci clean
.DELETE_ON_ERROR:
.SECONDARY:

all: tile views

include tools/flow.mk
include $(wildcard flow/*/config.mk)
include scripts/checks.mk
include flow/backend.mk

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

# Setup (and, after the tree, hold) slack of each level at a stage; a miss must stand in signoff/pending
SLACK_STAGE ?= 6_placed
check-slack: $(foreach level,$(LEVELS),build/$(level)/$(SLACK_STAGE).odb)
	status=0; \
	for level in $(LEVELS); do \
	  python3 scripts/check_stage_slack.py --level $$level --log build/$$level/$(SLACK_STAGE).log || status=1; \
	done; \
	exit $$status

# The slack check must reject an unlisted miss
check-slack-bad:
	if python3 scripts/check_stage_slack.py --level sinr_tile --log tests/cases/stage_slack_negative.log --pending /dev/null; then \
	  echo "slack check passed an unlisted setup miss"; exit 1; \
	fi
	if python3 scripts/check_stage_slack.py --level sinr_tile --log tests/cases/stage_hold_negative.log --pending /dev/null; then \
	  echo "slack check passed an unlisted hold miss"; exit 1; \
	fi

ci:
	python3 -m pytest -q tests/test_model.py
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/$$level.bench || exit 1; \
	done
	$(MAKE) tile top
	$(MAKE) early check-floorplan check-floorplan-bad check-slack check-slack-bad
	$(MAKE) checks

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))
