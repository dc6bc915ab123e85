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

.PHONY: all synth floorplan pdn place_global place cts route_global route eco final signoff ci-flow clean FORCE
.DELETE_ON_ERROR:

all: final
synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
place_global: $(B)/4_place_global.odb
place: $(B)/5_place.odb $(B)/reports/place_timing_func.txt $(B)/reports/place_timing_shift.txt $(B)/reports/place.png
cts: $(B)/6_cts.odb
route_global: $(B)/7_route_global.odb
route: $(B)/8_route.odb
eco: $(B)/9_eco.odb
final: $(B)/final.odb $(B)/final.gds $(B)/reports/route.png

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

$(B)/4_place_global.md5: $(B)/3_pdn.odb flow/place_global.tcl flow/scan_chains.tcl $(COMMON) FORCE
	$(checksum)
$(B)/4_place_global.odb: $(B)/4_place_global.md5
	$(OPENROAD) -exit -no_splash flow/place_global.tcl > $(B)/logs/4_place_global.log 2>&1 || (tail -20 $(B)/logs/4_place_global.log; false)

$(B)/5_place.md5: $(B)/4_place_global.odb flow/place.tcl flow/mirror.tcl $(COMMON) constraints/shift.sdc FORCE
	$(checksum)
$(B)/5_place.odb: $(B)/5_place.md5
	$(OPENROAD) -exit -no_splash flow/place.tcl > $(B)/logs/5_place.log 2>&1 || (tail -20 $(B)/logs/5_place.log; false)

# clock tree and routing
$(B)/6_cts.md5: $(B)/5_place.odb flow/cts.tcl flow/mirror.tcl $(COMMON) FORCE
	$(checksum)
$(B)/6_cts.odb: $(B)/6_cts.md5
	$(OPENROAD) -exit -no_splash flow/cts.tcl > $(B)/logs/6_cts.log 2>&1 || (tail -20 $(B)/logs/6_cts.log; false)
	@grep -E "^(skew .*round|worst slack|tns)" $(B)/logs/6_cts.log

$(B)/7_route_global.md5: $(B)/6_cts.odb flow/route_global.tcl $(COMMON) FORCE
	$(checksum)
$(B)/7_route_global.odb: $(B)/7_route_global.md5
	$(OPENROAD) -exit -no_splash flow/route_global.tcl > $(B)/logs/7_route_global.log 2>&1 || (tail -20 $(B)/logs/7_route_global.log; false)

$(B)/8_route.md5: $(B)/7_route_global.odb flow/route.tcl $(COMMON) FORCE
	$(checksum)
$(B)/8_route.odb: $(B)/8_route.md5
	$(OPENROAD) -exit -no_splash flow/route.tcl > $(B)/logs/8_route.log 2>&1 || (tail -20 $(B)/logs/8_route.log; false)

# timing ECO on the routed database
$(B)/9_eco.md5: $(B)/8_route.odb flow/extract.tcl flow/eco.tcl flow/clock_skew.tcl $(COMMON) FORCE
	$(checksum)
# Each round extracts the last round's database afresh. The first has the skew step and the timing repair, each
# later one only repairs, on the extraction of every cell, wire and diode that the round before it added. The rounds
# go on until one finds nothing to change, so that every repair is seen once routed and extracted: in run r10 the
# second and last round added a clkbuf_1 repeater whose routed slew (0.834 ns at ss, against 0.75) no round read,
# and revision A failed sign-off on it. A round that changes nothing neither routes nor adds diodes. The stage fails
# if round ECO_MAX_ROUND still changes cells. One skew round: on run r3's routed database a second skew round added
# a cell in front of 232 of 265 groups, each off its expected delay by up to 0.3 ns once routed, and the register
# groups' spread grew from 441 to 523 ps at ss.
ECO_MAX_ROUND := 5
$(B)/9_eco.odb: $(B)/9_eco.md5
	round=1; \
	while true; do \
	  ECO_ROUND=$$round $(OPENROAD) -exit -no_splash flow/extract.tcl > $(B)/logs/9_extract_$$round.log 2>&1 || \
	    { tail -20 $(B)/logs/9_extract_$$round.log; exit 1; }; \
	  ECO_ROUND=$$round $(OPENROAD) -exit -no_splash flow/eco.tcl > $(B)/logs/9_eco_$$round.log 2>&1 || \
	    { tail -20 $(B)/logs/9_eco_$$round.log; exit 1; }; \
	  head -4 $(B)/reports/eco_timing_$$round.txt; grep -E "^(skew|eco round|antenna)" $(B)/logs/9_eco_$$round.log; \
	  if [ $$round -ge 2 ] && grep -q "^eco round $$round: 0 new or changed cells" $(B)/logs/9_eco_$$round.log; then break; fi; \
	  if [ $$round -ge $(ECO_MAX_ROUND) ]; then echo "eco: round $$round still changed cells"; exit 1; fi; \
	  round=$$((round + 1)); \
	done; \
	cp $(B)/9_eco_$$round.odb $@

# final database, DEF, netlist, parasitics and GDS
$(B)/final.md5: $(B)/9_eco.odb flow/final.tcl $(COMMON) FORCE
	$(checksum)
$(B)/final.odb: $(B)/final.md5
	$(OPENROAD) -exit -no_splash flow/final.tcl > $(B)/logs/final.log 2>&1 || (tail -20 $(B)/logs/final.log; false)
$(B)/final.v $(B)/final.def $(B)/final.spef: $(B)/final.odb

KIT_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS := $(call design," ".join(d["macros"]))
$(B)/final_gds.md5: $(B)/final.odb flow/gds.py FORCE
	$(checksum)
$(B)/final.gds: $(B)/final_gds.md5
	$(PYTHON_EXE) flow/gds.py --def $(B)/final.def --top $(TOP) --tech $(KIT_DIR)/sky130hd.lyt \
	  --lef $(abspath $(KIT_DIR)/lef/sky130_fd_sc_hd.tlef $(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef $(MACROS:%=$(B)/views/%.lef)) \
	  --gds $(KIT_DIR)/gds/sky130_fd_sc_hd.gds $(MACROS:%=$(SRAM_DIR)/gds/%.gds) \
	  --out $@ > $(B)/logs/gds.log 2>&1 || (tail -20 $(B)/logs/gds.log; false)
	@tail -1 $(B)/logs/gds.log

# Sign-off of the three revisions: revision A (signoff-dse), A with ECO 1 (signoff-eco1) and B (signoff-eco2),
# side by side, each with the project's own checks on its final layout and netlist. Every check runs, and any
# failure fails the target.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv in place of comparing them.
SIGNOFF_ARGS ?=
.PHONY: signoff-dse
# The host and tool versions are written to $(B)/reports/host.txt at the start and the end, for the run record.
signoff:
	status=0; \
	mkdir -p $(B)/reports; \
	scripts/host_record.sh "make signoff start" > $(B)/reports/host.txt || status=1; \
	$(MAKE) -k -j3 signoff-dse signoff-eco1 signoff-eco2 || status=1; \
	$(MAKE) loop-length || status=1; \
	scripts/host_record.sh "make signoff end" >> $(B)/reports/host.txt || status=1; \
	exit $$status

# The refinement loop's length in each revision's RTL (tests/loop_length.sh reads the RTL's hierarchy)
.PHONY: loop-length
loop-length: build/eco1/src/patched build/eco2/src/patched
	status=0; \
	tests/loop_length.sh || status=1; \
	for eco in eco1 eco2; do \
	  BUILD=build/$$eco/verif/loop_length tests/loop_length.sh \
	    $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/$$eco/design.json) || status=1; \
	done; \
	exit $$status

signoff-dse: $(B)/final.gds $(B)/reports/route.png
	status=0; \
	signoff run signoff/dse.toml $(SIGNOFF_ARGS) || status=1; \
	tests/scan_shift.sh $(B)/final.v $(B)/reports/scan_chains.txt || status=1; \
	tests/xcheck.sh $(B)/final.v || status=1; \
	CHECK_DB=$(B)/final.odb $(OPENROAD) -exit -no_splash scripts/clock_report.tcl 2>&1 | grep -v "^\[" ; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	CHECK_DB=$(B)/final.odb $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v "^\["; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# timing at placement in each mode
$(B)/reports/place_timing_%.txt: $(B)/5_place.odb flow/report.tcl constraints/%.sdc
	MODE=$* $(OPENROAD) -exit -no_splash flow/report.tcl > $(B)/logs/report_$*.log 2>&1 || (tail -20 $(B)/logs/report_$*.log; false)
	@head -4 $@

# The pictures need the GUI's renderer, which runs without a display on Qt's offscreen platform.
$(B)/reports/place.png: $(B)/5_place.odb flow/image.tcl
	STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash flow/image.tcl > $(B)/logs/image_place.log 2>&1 || (tail -20 $(B)/logs/image_place.log; false)
$(B)/reports/route.png: $(B)/final.odb flow/image.tcl
	STAGE=route QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash flow/image.tcl > $(B)/logs/image_route.log 2>&1 || (tail -20 $(B)/logs/image_route.log; false)

# CI: through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or
# unconnected supplies, then the floorplan and scan targets
ci-flow: $(B)/4_place_global.odb
	for mode in func shift bypass; do \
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

# hand-off views
include flow/handoff.mk

# functional ECOs
include eco/eco.mk
