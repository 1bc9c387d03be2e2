# Bucheon-HA build: synthesis, layout stages, sign-off and the protocol models

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk

export THREADS := 8
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := flow
export FLOW_BUILD := build/flow
export FLOW_SDC := constraints/flow.sdc
export NETLIST := $(FLOW_BUILD)/synth/bucheon_ha.v

DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export DESIGN_FILES
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
MODE_CONSTRAINTS := constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc
FLOW_CONSTRAINTS := $(filter-out $(MODE_CONSTRAINTS),$(CONSTRAINTS))
SETTINGS := flow/config.mk tools/tools.mk flow/libraries.tcl
STAMPS := $(FLOW_BUILD)/stamps
LOGS := $(FLOW_BUILD)/logs
REPORTS := $(FLOW_BUILD)/reports

.PHONY: synth floorplan place timing picture early check signoff model ci clean FORCE

synth: $(FLOW_BUILD)/synth/bucheon_ha.v
floorplan: $(FLOW_BUILD)/5_scan.odb
place: $(FLOW_BUILD)/6_place.odb timing picture
timing: $(REPORTS)/6_place_func.txt $(REPORTS)/6_place_mbist.txt
picture: $(FLOW_BUILD)/6_place.png

# A stage is redone when the content of its inputs changes, not their dates: its stamp holds their
# hashes and is rewritten only when they differ.
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Runs one layout stage: $(1) script, $(2) database it starts from, $(3) log name
define layout_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); \
	STAGE_IN=$(2) $(LAYOUT) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(3).log && \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtime.txt
endef

# Synthesis
$(eval $(call stamp,synth,$(DESIGN_FILES) $(FLOW_CONSTRAINTS) tools/synth.tcl $(SETTINGS)))
$(FLOW_BUILD)/synth/bucheon_ha.v: $(STAMPS)/synth
	@mkdir -p $(@D) $(LOGS)
	@start=$$(date +%s); \
	SYNTH_DIR=$(@D) SYNTH_SDC=$(FLOW_SDC) $(SYNTHESIS) 2>&1 | tee $(LOGS)/synth.log && \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtime.txt

# Floorplan: die and rows, macros and taps, pins, power grid, scan flops
$(eval $(call stamp,1_floorplan,$(FLOW_BUILD)/synth/bucheon_ha.v flow/floorplan.tcl $(SETTINGS)))
$(FLOW_BUILD)/1_floorplan.odb: $(STAMPS)/1_floorplan
	$(call layout_stage,floorplan,,1_floorplan)

$(eval $(call stamp,2_macros,$(FLOW_BUILD)/1_floorplan.odb flow/macros.tcl $(SETTINGS)))
$(FLOW_BUILD)/2_macros.odb: $(STAMPS)/2_macros
	$(call layout_stage,macros,$(FLOW_BUILD)/1_floorplan.odb,2_macros)

$(eval $(call stamp,3_pins,$(FLOW_BUILD)/2_macros.odb flow/pins.tcl $(SETTINGS)))
$(FLOW_BUILD)/3_pins.odb: $(STAMPS)/3_pins
	$(call layout_stage,pins,$(FLOW_BUILD)/2_macros.odb,3_pins)

$(eval $(call stamp,4_pdn,$(FLOW_BUILD)/3_pins.odb flow/pdn.tcl $(SETTINGS)))
$(FLOW_BUILD)/4_pdn.odb: $(STAMPS)/4_pdn
	$(call layout_stage,pdn,$(FLOW_BUILD)/3_pins.odb,4_pdn)

$(eval $(call stamp,5_scan,$(FLOW_BUILD)/4_pdn.odb flow/scan.tcl $(SETTINGS)))
$(FLOW_BUILD)/5_scan.odb: $(STAMPS)/5_scan
	$(call layout_stage,scan,$(FLOW_BUILD)/4_pdn.odb,5_scan)

# Placement
$(eval $(call stamp,6_place,$(FLOW_BUILD)/5_scan.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_CONSTRAINTS) $(SETTINGS)))
$(FLOW_BUILD)/6_place.odb: $(STAMPS)/6_place
	$(call layout_stage,place,$(FLOW_BUILD)/5_scan.odb,6_place)

# Timing of the placed design in the functional and BIST modes
$(REPORTS)/6_place_%.txt: $(FLOW_BUILD)/6_place.odb flow/report.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	MODE=$* STAGE_IN=$< $(LAYOUT) flow/report.tcl 2>&1 | tee $@

$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb ;

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.odb flow/picture.tcl
	STAGE_DEF=$(FLOW_BUILD)/$*.def PICTURE=$@ $(PICTURE) flow/picture.tcl 2>&1 | tee $(LOGS)/$*_picture.log

# Own check of the floorplan and scan targets on the placed design
check: $(FLOW_BUILD)/6_place.def $(FLOW_BUILD)/5_scan.def
	python3 scripts/check_floorplan.py --def $< --start $(FLOW_BUILD)/5_scan.def --settings flow/config.mk

# Sign-off
early: $(FLOW_BUILD)/6_place.def
	$(SIGNOFF) run signoff/bucheon_ha.toml --early $< --out build/signoff-early

signoff:
	$(SIGNOFF) run signoff/bucheon_ha.toml --out build/signoff-full

model:
	$(MAKE) -C model

ci: place check early
	$(SIGNOFF) run signoff/bucheon_ha.toml --only lock,design,bench --out build/signoff-ci

clean:
	rm -rf $(FLOW_BUILD)
