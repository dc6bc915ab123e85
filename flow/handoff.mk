# Hand-off views, included by the Makefile after the flow's targets
# make handoff writes the views of all three revisions (revision A, A with ECO 1, B), one after another;
# make handoff-revision HANDOFF_BUILD=build/eco1 writes one revision's.

HANDOFF_BUILD ?= $(B)
H := $(HANDOFF_BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift bypass
handoff_corner = $(firstword $(subst _, ,$(1)))
HANDOFF_RUN = BUILD_DIR=$(HANDOFF_BUILD) $(OPENROAD) -exit -no_splash flow/handoff.tcl

# The SDCs need every corner's parasitics, and the models need the functional SDC, so the views are listed in
# that order and built one after another.
HANDOFF_VIEWS := $(H)/$(TOP).gds $(H)/$(TOP).v $(H)/$(TOP).lef $(HANDOFF_CORNERS:%=$(H)/$(TOP)_%.spef) \
  $(HANDOFF_MODES:%=$(H)/$(TOP)_%.sdc) $(HANDOFF_CORNERS:%=$(H)/$(TOP)_%.lib)

HANDOFF_REVISIONS := $(B) build/eco1 build/eco2

.PHONY: handoff handoff-revision
.NOTPARALLEL: handoff handoff-revision
handoff:
	for build in $(HANDOFF_REVISIONS); do $(MAKE) handoff-revision HANDOFF_BUILD=$$build || exit 1; done

handoff-revision: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(H)/$(TOP).gds: $(HANDOFF_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(H)/$(TOP).v: $(HANDOFF_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(H)/$(TOP).lef: $(HANDOFF_BUILD)/final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF_BUILD)/logs
	HANDOFF_STEP=abstract CORNERS=tt $(HANDOFF_RUN) > $(HANDOFF_BUILD)/logs/handoff_abstract.log 2>&1 || \
	  (tail -20 $(HANDOFF_BUILD)/logs/handoff_abstract.log; false)
	@cat $(HANDOFF_BUILD)/reports/handoff_pins.txt

$(H)/$(TOP)_%.spef: $(HANDOFF_BUILD)/final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF_BUILD)/logs
	HANDOFF_STEP=extract CORNERS=$(call handoff_corner,$*) $(HANDOFF_RUN) > $(HANDOFF_BUILD)/logs/handoff_extract_$*.log 2>&1 || \
	  (tail -20 $(HANDOFF_BUILD)/logs/handoff_extract_$*.log; false)

$(H)/$(TOP)_%.sdc: $(HANDOFF_CORNERS:%=$(H)/$(TOP)_%.spef) constraints/%.sdc flow/handoff.tcl
	HANDOFF_STEP=sdc MODE=$* CORNERS="$(foreach name,$(HANDOFF_CORNERS),$(call handoff_corner,$(name)))" $(HANDOFF_RUN) \
	  > $(HANDOFF_BUILD)/logs/handoff_sdc_$*.log 2>&1 || (tail -20 $(HANDOFF_BUILD)/logs/handoff_sdc_$*.log; false)
	@head -6 $@

$(H)/$(TOP)_%.lib: $(H)/$(TOP)_%.spef $(H)/$(TOP)_func.sdc flow/handoff.tcl
	HANDOFF_STEP=model CORNERS=$(call handoff_corner,$*) $(HANDOFF_RUN) > $(HANDOFF_BUILD)/logs/handoff_model_$*.log 2>&1 || \
	  (tail -20 $(HANDOFF_BUILD)/logs/handoff_model_$*.log; false)
