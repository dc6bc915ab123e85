# Functional ECOs on the routed database, included by the Makefile after the flow's targets
# ECO 1 (step clamp) starts from revision A's final database and ECO 2 (low-correlation hold, revision B) from
# ECO 1's. Each builds a patched copy of the sources and synthesizes it with flow/synth.tcl for sign-off's
# comparison. Its stage inserts the ECO's own patch module (eco/NAME/patch.v) at taps of the routed database and
# writes its final views under build/eco1 or build/eco2.

ECO_SOURCES := rtl tb tests model
eco_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/$(1)/design.json"))["files"]))')

.PHONY: eco1 eco2 signoff-eco1 signoff-eco2

# The chain report is written with the chains, after global placement.
$(B)/reports/scan_chains.txt: $(B)/4_place_global.odb ;

# $(1) ECO name, $(2) the build folder that it starts from, $(3) its stage script, $(4) the patches on the sources
define eco_rules
$(1)_DIR := build/$(1)
$(1)_FILES := $$(call eco_files,$(1))

$(1): $$($(1)_DIR)/final.odb $$($(1)_DIR)/final.gds

# patched sources
$$($(1)_DIR)/src.md5: $(4) $$(shell find $(ECO_SOURCES) -type f -not -path "*__pycache__*") FORCE
	$$(checksum)
$$($(1)_DIR)/src/patched: $$($(1)_DIR)/src.md5
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp -r $(ECO_SOURCES) $$(@D)
	for patch in $(4); do patch -s -p1 -d $$(@D) < $$$$patch || exit 1; done
	touch $$@
$$($(1)_FILES): $$($(1)_DIR)/src/patched ;

# synthesis with the frozen script
$$($(1)_DIR)/1_synth.md5: eco/$(1)/design.json $$($(1)_FILES) flow/synth.tcl flow/platform.tcl FORCE
	$$(checksum)
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.md5
	BUILD_DIR=$$($(1)_DIR) DESIGN_FILES="$$($(1)_FILES)" $$(YOSYS) -c flow/synth.tcl > $$($(1)_DIR)/logs/1_synth.log 2>&1 || \
	  (tail -20 $$($(1)_DIR)/logs/1_synth.log; false)
	@grep -E "cells|Chip area" $$($(1)_DIR)/reports/synth_stat.txt | head -3

# the change on the routed database
# The change's own stage sizes the new cells on placement estimates, routes them and writes round 1. From round 2
# on, the flow's timing rounds (flow/eco.tcl, no skew step) repair on a fresh extraction of the last, until one
# finds nothing to change (at most round ECO_MAX_ROUND, as for revision A in the Makefile). Trials on run r5's
# layout missed setup by 0.03 ns at the warp's address registers and slew by 0.03 ns at new diodes after round 1
# alone. On run r6's layout, ECO 1 after round 2 missed slew by 0.10 ns at one old gate, whose load round 2 had
# resized and moved: a later round repairs what the one before it changed.
$$($(1)_DIR)/9_eco_1.md5: $$($(1)_DIR)/1_synth.v $(2)/final.odb $(2)/reports/scan_chains.txt eco/$(1)/patch.v \
    $(3) flow/eco_netlist.tcl $$(COMMON) FORCE
	$$(checksum)
$$($(1)_DIR)/9_eco_1.odb: $$($(1)_DIR)/9_eco_1.md5
	BUILD_DIR=$$($(1)_DIR) ECO_START=$(2)/final.odb ECO_CHAINS=$(2)/reports/scan_chains.txt \
	  $$(OPENROAD) -exit -no_splash $(3) > $$($(1)_DIR)/logs/9_eco_1.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/9_eco_1.log; false)
	@grep -E "^eco:" $$($(1)_DIR)/logs/9_eco_1.log
$$($(1)_DIR)/reports/scan_chains.txt: $$($(1)_DIR)/9_eco_1.odb ;

$$($(1)_DIR)/9_eco.md5: $$($(1)_DIR)/9_eco_1.odb flow/extract.tcl flow/eco.tcl eco/eco.mk $$(COMMON) FORCE
	$$(checksum)
$$($(1)_DIR)/9_eco.odb: $$($(1)_DIR)/9_eco.md5
	round=2; \
	while true; do \
	  BUILD_DIR=$$($(1)_DIR) ECO_ROUND=$$$$round $$(OPENROAD) -exit -no_splash flow/extract.tcl \
	    > $$($(1)_DIR)/logs/9_extract_$$$$round.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/9_extract_$$$$round.log; exit 1; }; \
	  BUILD_DIR=$$($(1)_DIR) ECO_ROUND=$$$$round $$(OPENROAD) -exit -no_splash flow/eco.tcl \
	    > $$($(1)_DIR)/logs/9_eco_$$$$round.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/9_eco_$$$$round.log; exit 1; }; \
	  head -4 $$($(1)_DIR)/reports/eco_timing_$$$$round.txt; grep -E "^(eco round|antenna)" $$($(1)_DIR)/logs/9_eco_$$$$round.log; \
	  if grep -q "^eco round $$$$round: 0 new or changed cells" $$($(1)_DIR)/logs/9_eco_$$$$round.log; then break; fi; \
	  if [ $$$$round -ge $$(ECO_MAX_ROUND) ]; then echo "eco: round $$$$round still changed cells"; exit 1; fi; \
	  round=$$$$((round + 1)); \
	done; \
	cp $$($(1)_DIR)/9_eco_$$$$round.odb $$@


# final database, DEF, netlist, parasitics and GDS
$$($(1)_DIR)/final.md5: $$($(1)_DIR)/9_eco.odb flow/final.tcl $$(COMMON) FORCE
	$$(checksum)
$$($(1)_DIR)/final.odb: $$($(1)_DIR)/final.md5
	BUILD_DIR=$$($(1)_DIR) $$(OPENROAD) -exit -no_splash flow/final.tcl > $$($(1)_DIR)/logs/final.log 2>&1 || \
	  (tail -20 $$($(1)_DIR)/logs/final.log; false)
$$($(1)_DIR)/final.v $$($(1)_DIR)/final.def $$($(1)_DIR)/final.spef: $$($(1)_DIR)/final.odb

$$($(1)_DIR)/final_gds.md5: $$($(1)_DIR)/final.odb flow/gds.py FORCE
	$$(checksum)
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final_gds.md5
	$$(PYTHON_EXE) flow/gds.py --def $$($(1)_DIR)/final.def --top $$(TOP) --tech $$(KIT_DIR)/sky130hd.lyt \
	  --lef $$(abspath $$(KIT_DIR)/lef/sky130_fd_sc_hd.tlef $$(KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    $$(MACROS:%=$$($(1)_DIR)/views/%.lef)) \
	  --gds $$(KIT_DIR)/gds/sky130_fd_sc_hd.gds $$(MACROS:%=$$(SRAM_DIR)/gds/%.gds) \
	  --out $$@ > $$($(1)_DIR)/logs/gds.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/gds.log; false)
	@tail -1 $$($(1)_DIR)/logs/gds.log

# picture of the routed layout, with the ECO's cells marked
$$($(1)_DIR)/reports/route.png: $$($(1)_DIR)/final.odb flow/image.tcl
	BUILD_DIR=$$($(1)_DIR) STAGE=route ECO_PREFIX=$(1) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -gui -exit -no_splash \
	  flow/image.tcl > $$($(1)_DIR)/logs/image_route.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/image_route.log; false)

# Sign-off, then the project's own checks on the ECO's layout and netlist, the cell count among them. Every check
# runs, and any failure fails the target.
signoff-$(1): $$($(1)_DIR)/final.gds $$($(1)_DIR)/reports/route.png
	status=0; \
	signoff run signoff/dse_$(1).toml $$(SIGNOFF_ARGS) || status=1; \
	BUILD=$$($(1)_DIR)/verif/scan_shift tests/scan_shift.sh $$($(1)_DIR)/final.v $$($(1)_DIR)/reports/scan_chains.txt || status=1; \
	BUILD=$$($(1)_DIR)/verif/xcheck tests/xcheck.sh $$($(1)_DIR)/final.v || status=1; \
	BUILD_DIR=$$($(1)_DIR) CHECK_DB=$$($(1)_DIR)/final.odb $$(OPENROAD) -exit -no_splash scripts/clock_report.tcl 2>&1 | grep -v "^\[" ; \
	  test $$$${PIPESTATUS[0]} -eq 0 || status=1; \
	CHECK_DB=$$($(1)_DIR)/final.odb $$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v "^\["; \
	  test $$$${PIPESTATUS[0]} -eq 0 || status=1; \
	ECO_START=$(2)/final.odb CHECK_DB=$$($(1)_DIR)/final.odb $$(OPENROAD) -exit -no_splash scripts/eco_cells.tcl 2>&1 | \
	  grep -v "^\["; test $$$${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$$$status
endef

$(eval $(call eco_rules,eco1,$(B),flow/eco_step_clamp.tcl,eco/eco1/rtl.patch eco/eco1/bench.patch))
$(eval $(call eco_rules,eco2,build/eco1,flow/eco_threshold_hold.tcl,eco/eco1/rtl.patch eco/eco1/bench.patch eco/eco2/rtl.patch eco/eco2/bench.patch))
