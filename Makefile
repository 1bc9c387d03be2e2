# Bucheon-HA build: synthesis, layout stages, sign-off and the protocol models

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk

export THREADS := 8
# The whole sign-off runs two mode audits at a time, each on several threads
SIGNOFF_JOBS := 12
export PLATFORM_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export FLOW_DIR := flow
export FLOW_BUILD := build/flow
export FLOW_SDC := constraints/flow.sdc
export NETLIST := $(FLOW_BUILD)/synth/bucheon_ha.v

DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export DESIGN_FILES
# The views' SDC is read by no stage, so it stays out of the stages' inputs
CONSTRAINTS := $(filter-out constraints/views.sdc,$(sort $(wildcard constraints/*.sdc)))
MODE_CONSTRAINTS := constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc
FLOW_CONSTRAINTS := $(filter-out $(MODE_CONSTRAINTS),$(CONSTRAINTS))
SETTINGS := flow/config.mk tools/tools.mk flow/libraries.tcl
STAMPS := $(FLOW_BUILD)/stamps
LOGS := $(FLOW_BUILD)/logs
REPORTS := $(FLOW_BUILD)/reports

.PHONY: synth floorplan place cts route final eco gds timing picture early check handoff equivalence equivalence_frozen signoff own check_final scan_shift test_logic reset_x model ci clean FORCE

# Timed stages, each with its reports of the functional, BIST and shift modes
LAYOUT_STAGES := 6_place 7_cts 8_groute 9_route 10_final
stage_reports = $(foreach mode,func mbist shift,$(REPORTS)/$(1)_$(mode).txt)

synth: $(FLOW_BUILD)/synth/bucheon_ha.v
floorplan: $(FLOW_BUILD)/5_scan.odb
place: $(FLOW_BUILD)/6_place.odb $(call stage_reports,6_place) $(FLOW_BUILD)/6_place.png
cts: $(FLOW_BUILD)/7_cts.odb $(call stage_reports,7_cts)
route: $(FLOW_BUILD)/9_route.odb $(call stage_reports,8_groute) $(call stage_reports,9_route)
final: $(FLOW_BUILD)/10_final.odb $(foreach stage,$(LAYOUT_STAGES),$(call stage_reports,$(stage))) \
  $(FLOW_BUILD)/10_final.png
gds: $(FLOW_BUILD)/final.gds
timing: $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard $(FLOW_BUILD)/$(stage).odb),$(call stage_reports,$(stage))))
picture: $(FLOW_BUILD)/6_place.png

# A stage is redone when the content of its inputs changes, not their dates: its stamp holds their
# hashes, and the values of the make variables named in $(3), and is rewritten only when they differ.
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $(foreach name,$(3),echo '$(name)=$($(name))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Runs one layout stage: $(1) script, $(2) database it starts from, $(3) log name, $(4) settings of
# the stage's environment
define layout_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); \
	$(4) STAGE_IN=$(2) $(LAYOUT) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(3).log && \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtime.txt
endef
POST_CTS := TIMING_CORNERS="$(POST_CTS_CORNERS)" CLOCK_TREE_BUILT=1

# Synthesis; the entry count may come from the command line, so its value is part of the stamp
$(eval $(call stamp,synth,$(DESIGN_FILES) $(FLOW_CONSTRAINTS) tools/synth.tcl $(SETTINGS),TRACKER_ENTRIES))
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

# Clock trees, with hold repair at both corners
$(eval $(call stamp,7_cts,$(FLOW_BUILD)/6_place.odb flow/cts.tcl flow/clock_report.tcl $(FLOW_CONSTRAINTS) $(SETTINGS)))
$(FLOW_BUILD)/7_cts.odb: $(STAMPS)/7_cts
	$(call layout_stage,cts,$(FLOW_BUILD)/6_place.odb,7_cts,TIMING_CORNERS="$(POST_CTS_CORNERS)")

# Global and detailed routing; the script stops after global routing on overflow or a far setup miss
$(eval $(call stamp,9_route,$(FLOW_BUILD)/7_cts.odb flow/route.tcl $(FLOW_CONSTRAINTS) $(SETTINGS)))
$(FLOW_BUILD)/9_route.odb: $(STAMPS)/9_route
	$(call layout_stage,route,$(FLOW_BUILD)/7_cts.odb,9_route,$(POST_CTS))
$(FLOW_BUILD)/8_groute.odb: $(FLOW_BUILD)/9_route.odb ;

# Fill, the final database and the layout netlist
$(eval $(call stamp,10_final,$(FLOW_BUILD)/9_route.odb flow/final.tcl $(FLOW_CONSTRAINTS) $(SETTINGS)))
$(FLOW_BUILD)/10_final.odb: $(STAMPS)/10_final
	$(call layout_stage,final,$(FLOW_BUILD)/9_route.odb,10_final,$(POST_CTS))
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/10_final.odb ;

# ECO round on the final database, outside the stage chain: sign-off's parasitics and the round's edits
ECO_PARASITICS ?= build/signoff-full/parasitics
ECO_EDITS ?=
eco: $(FLOW_BUILD)/10_final.odb
	$(call layout_stage,eco,$(FLOW_BUILD)/10_final.odb,11_eco,$(POST_CTS) ECO_PARASITICS=$(ECO_PARASITICS) ECO_EDITS=$(ECO_EDITS))

# GDS: the routed DEF merged with the cells' layouts by KLayout
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def flow/gds.py
	$(GDS_MERGE) flow/gds.py --def $< --platform $(PLATFORM_DIR) --macros "$(MACRO_NAMES)" --out $@ \
	  2>&1 | tee $(LOGS)/gds.log

# Timing of a saved stage in the functional and BIST modes, at each corner of the stage
report_env = $(if $(filter 6_place,$(1)),,$(POST_CTS))
define stage_timing
$(REPORTS)/$(1)_%.txt: $(FLOW_BUILD)/$(1).odb flow/report.tcl flow/clock_report.tcl $(CONSTRAINTS)
	@mkdir -p $$(@D)
	$(call report_env,$(1)) MODE=$$* STAGE=$(1) STAGE_IN=$$< $(LAYOUT) flow/report.tcl 2>&1 | tee $$@.log
	@grep -E "^(mode|corner|clock|  |unconstrained|untimed|Warning)" $$@.log > $$@
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_timing,$(stage))))

$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb ;

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.odb flow/picture.tcl
	STAGE_DEF=$(FLOW_BUILD)/$*.def PICTURE=$@ $(PICTURE) flow/picture.tcl 2>&1 | tee $(LOGS)/$*_picture.log

# Small picture of the routed block: macros, cell density and pins, drawn by KLayout's Python as for the GDS
.PHONY: layout_picture
layout_picture: $(FLOW_BUILD)/layout.png
$(FLOW_BUILD)/layout.png: $(FLOW_BUILD)/final.def flow/layout_picture.py
	$(GDS_MERGE) flow/layout_picture.py --def $< --platform $(PLATFORM_DIR) --macros "$(MACRO_NAMES)" --out $@

# Hand-off: the pass-through pin order, checked for equal x on both edges
handoff: $(FLOW_BUILD)/handoff/pin_order.csv
$(FLOW_BUILD)/handoff/pin_order.csv: $(FLOW_BUILD)/final.def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $< --out $@

# Hand-off views from the routed database, then a check that each is there and the abstract's pins
# match the routed ports
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_SDC := $(MODE_CONSTRAINTS)
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN_TOP).gds $(HANDOFF)/$(DESIGN_TOP).lef \
  $(foreach corner,$(POST_CTS_CORNERS),$(HANDOFF)/$(DESIGN_TOP)_$(corner).lib $(HANDOFF)/$(DESIGN_TOP)_$(corner).spef) \
  $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF_SDC:constraints/%=$(HANDOFF)/sdc/%) $(HANDOFF)/pin_order.csv \
  $(HANDOFF)/chain_order.csv
.PHONY: views
views: handoff $(HANDOFF_VIEWS)
	python3 scripts/check_views.py --def $(FLOW_BUILD)/final.def --lef $(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF_VIEWS)

# Parasitics and timing model of one corner a session, since with both corners loaded the fast model
# gets the slow clock-to-output. The slow corner's session also writes the abstract.
define corner_views
$(HANDOFF)/$(DESIGN_TOP)_$(1).lib $(HANDOFF)/$(DESIGN_TOP)_$(1).spef $(if $(filter $(CORNER),$(1)),$(HANDOFF)/$(DESIGN_TOP).lef) &: \
  $(FLOW_BUILD)/10_final.odb flow/views.tcl flow/libraries.tcl constraints/views.sdc $(CONSTRAINTS)
	@mkdir -p $$(@D)
	$$(call layout_stage,views,$$<,views_$(1),CLOCK_TREE_BUILT=1 TIMING_CORNERS=$(1) VIEW_CORNER=$(1) \
	  VIEWS_DIR=$(HANDOFF))
endef
$(foreach corner,$(POST_CTS_CORNERS),$(eval $(call corner_views,$(corner))))

$(HANDOFF)/$(DESIGN_TOP).gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(DESIGN_TOP).v: $(FLOW_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@
# Each mode's SDC for the chip, with its sources in line and the port budgets' reference register
# chosen on the routed wires
HANDOFF_SPEF := $(foreach corner,$(POST_CTS_CORNERS),$(HANDOFF)/$(DESIGN_TOP)_$(corner).spef)
$(HANDOFF)/sdc/%.sdc: $(FLOW_BUILD)/10_final.odb $(HANDOFF_SPEF) flow/handoff_sdc.tcl flow/libraries.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	$(call layout_stage,handoff_sdc,$<,handoff_sdc_$*,CLOCK_TREE_BUILT=1 TIMING_CORNERS="$(POST_CTS_CORNERS)" MODE=$* \
	  VIEWS_DIR=$(HANDOFF))
$(HANDOFF)/chain_order.csv: $(FLOW_BUILD)/final.v scripts/scan_shift/chains.py
	@mkdir -p $(@D) $(LOGS)
	python3 scripts/scan_shift/chains.py $< --chains $(SCAN_CHAINS) --limit $(SCAN_CHAIN_MAX) --csv $@ \
	  | tee $(LOGS)/chain_order.log | tail -n 2

# Worst slack of the hand-off views in a fresh timer session per mode and corner, against the flow's
# final reports, which are made first when missing (a clean checkout has none)
.PHONY: handoff_timing
handoff_timing: $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF_SPEF) $(HANDOFF_SDC:constraints/%=$(HANDOFF)/sdc/%) \
  $(call stage_reports,10_final)
	@mkdir -p $(LOGS)
	python3 scripts/handoff_timing.py --views $(HANDOFF) --reports $(REPORTS) --corners $(POST_CTS_CORNERS) \
	  --timer $(TIMER) --threads $(THREADS) --work $(LOGS)/handoff_timing 2>&1 | tee $(LOGS)/handoff_timing.log

# Equivalence of the layout netlist with the RTL
equivalence: $(FLOW_BUILD)/final.v
	$(EQUIVALENCE) $< $(FLOW_BUILD)/synth/stages $(FLOW_BUILD)/equivalence 2>&1 | tee $(LOGS)/equivalence.log

# Equivalence of the layout netlist with the frozen RTL, from before the filter bank's way-slot selects
# were written with constant indices; with the check above it shows that rewrite changed no function
FROZEN_RTL_COMMIT := 097880dd042ac3c0706e4007a25e9df90cdf0a08
FROZEN_RTL := $(FLOW_BUILD)/frozen_rtl
equivalence_frozen: $(FLOW_BUILD)/final.v
	rm -rf $(FROZEN_RTL) && mkdir -p $(FROZEN_RTL)
	git archive $(FROZEN_RTL_COMMIT) rtl | tar -x -C $(FROZEN_RTL)
	DESIGN_FILES="$(addprefix $(FROZEN_RTL)/,$(DESIGN_FILES))" \
	  $(EQUIVALENCE) $< $(FLOW_BUILD)/synth/stages $(FLOW_BUILD)/equivalence_frozen 2>&1 | tee $(LOGS)/equivalence_frozen.log

# Own check of the floorplan and scan targets on the placed design
check: $(FLOW_BUILD)/6_place.def $(FLOW_BUILD)/5_scan.def
	python3 scripts/check_floorplan.py --def $< --start $(FLOW_BUILD)/5_scan.def --settings flow/config.mk

# Sign-off
early: $(FLOW_BUILD)/6_place.def
	$(SIGNOFF) run -j $(THREADS) signoff/bucheon_ha.toml --early $< --out build/signoff-early

# The whole sign-off, then the project's own checks of the same layout; any failure fails the target
signoff: final gds
	@status=0; \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/bucheon_ha.toml --record --out build/signoff-full || status=1; \
	$(MAKE) --no-print-directory -k own || status=1; \
	exit $$status

# Own checks: layout bars, floorplan and scan targets on the final layout, scan shift through every
# chain, test logic on the macro pins, the four-state reset check and the pin order
own: check_final scan_shift test_logic reset_x handoff
check_final: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/5_scan.def
	python3 scripts/check_flow.py --build $(FLOW_BUILD)
	python3 scripts/check_floorplan.py --def $< --start $(FLOW_BUILD)/5_scan.def --settings flow/config.mk
scan_shift: $(FLOW_BUILD)/final.v
	SCAN_SHIFT_WORK=$(FLOW_BUILD)/scan_shift scripts/scan_shift/run.sh $<
test_logic: $(FLOW_BUILD)/synth/bucheon_ha.v
	python3 scripts/check_test_logic.py $<
reset_x:
	@mkdir -p $(FLOW_BUILD)/xcheck
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(FLOW_BUILD)/xcheck/rtl.f
	XCHECK_WORK=$(FLOW_BUILD)/xcheck scripts/xcheck/run.sh $(FLOW_BUILD)/xcheck/rtl.f

model:
	$(MAKE) -C model

# Continuous integration: every check runs, and the last line counts them
export SIGNOFF
ci:
	@scripts/ci.sh

clean:
	rm -rf $(FLOW_BUILD)
