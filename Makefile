# DSE engine build

SHELL := /bin/bash

DESIGN_JSON ?= design.json
BUILD_DIR ?= build/dse
YOSYS ?= yosys
OPENROAD ?= openroad

design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')
TOP := $(call design,d["top"])
DESIGN_FILES := $(call design," ".join(d["files"]))
CLOCK_PERIOD_NS := $(call design,d["clocks"][0]["period_ns"])
export BUILD_DIR TOP DESIGN_FILES CLOCK_PERIOD_NS

B := $(BUILD_DIR)
COMMON := flow/platform.tcl flow/settings.tcl flow/open.tcl constraints/func.sdc

.PHONY: all synth floorplan pdn place_global place ci-flow clean FORCE
.DELETE_ON_ERROR:

all: place
synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
place_global: $(B)/4_place_global.odb
place: $(B)/5_place.odb $(B)/reports/place_timing_func.txt $(B)/reports/place_timing_shift.txt $(B)/reports/place.png

# Each stage reruns when the content of its inputs changes, not their dates: its .md5 file is rewritten only
# when the checksums differ, so a fresh checkout doesn't redo a build that is up to date.
define checksum
	@mkdir -p $(@D)/reports $(@D)/logs
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(B)/1_synth.md5: $(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl flow/platform.tcl FORCE
	$(checksum)
$(B)/1_synth.v: $(B)/1_synth.md5
	$(YOSYS) -c flow/synth.tcl > $(B)/logs/1_synth.log 2>&1 || (tail -20 $(B)/logs/1_synth.log; false)
	@grep -E "cells|Chip area" $(B)/reports/synth_stat.txt | head -3

# floorplan, power grid and placement
$(B)/2_floorplan.md5: $(B)/1_synth.v flow/floorplan.tcl $(COMMON) FORCE
	$(checksum)
$(B)/2_floorplan.odb: $(B)/2_floorplan.md5
	$(OPENROAD) -exit -no_splash flow/floorplan.tcl > $(B)/logs/2_floorplan.log 2>&1 || (tail -20 $(B)/logs/2_floorplan.log; false)
	@cat $(B)/reports/floorplan.txt

$(B)/3_pdn.md5: $(B)/2_floorplan.odb flow/pdn.tcl $(COMMON) FORCE
	$(checksum)
$(B)/3_pdn.odb: $(B)/3_pdn.md5
	$(OPENROAD) -exit -no_splash flow/pdn.tcl > $(B)/logs/3_pdn.log 2>&1 || (tail -20 $(B)/logs/3_pdn.log; false)

$(B)/4_place_global.md5: $(B)/3_pdn.odb flow/place_global.tcl $(COMMON) FORCE
	$(checksum)
$(B)/4_place_global.odb: $(B)/4_place_global.md5
	$(OPENROAD) -exit -no_splash flow/place_global.tcl > $(B)/logs/4_place_global.log 2>&1 || (tail -20 $(B)/logs/4_place_global.log; false)

$(B)/5_place.md5: $(B)/4_place_global.odb flow/place.tcl $(COMMON) constraints/shift.sdc FORCE
	$(checksum)
$(B)/5_place.odb: $(B)/5_place.md5
	$(OPENROAD) -exit -no_splash flow/place.tcl > $(B)/logs/5_place.log 2>&1 || (tail -20 $(B)/logs/5_place.log; false)

# timing at placement in each mode
$(B)/reports/place_timing_%.txt: $(B)/5_place.odb flow/report.tcl constraints/%.sdc
	MODE=$* $(OPENROAD) -exit -no_splash flow/report.tcl > $(B)/logs/report_$*.log 2>&1 || (tail -20 $(B)/logs/report_$*.log; false)
	@head -4 $@

# The picture needs the GUI's renderer, which runs without a display on Qt's offscreen platform.
$(B)/reports/place.png: $(B)/5_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash flow/image.tcl > $(B)/logs/image.log 2>&1 || (tail -20 $(B)/logs/image.log; false)

# CI: through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or
# unconnected supplies, then the floorplan and scan targets
ci-flow: $(B)/4_place_global.odb
	for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) -exit -no_splash flow/ci_checks.tcl > $(B)/logs/ci_checks_$$mode.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|ci checks)" -A3 $(B)/logs/ci_checks_$$mode.log; test $$status -eq 0 || exit 1; \
	done
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(B)/logs/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# Landing checks, the README's test command
SIGNOFF_CI := build/signoff-ci
.PHONY: ci model-test signoff-function signoff-early
ci: model-test signoff-function ci-flow signoff-early

model-test:
	python3 -m pytest -q model/

signoff-function:
	signoff run signoff/dse.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/function

signoff-early: $(B)/4_place_global.odb
	signoff run signoff/dse.toml --early $(B)/4_place_global.odb --out $(SIGNOFF_CI)/early

clean:
	rm -rf $(B)
