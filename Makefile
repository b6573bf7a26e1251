# Eberbach-PIMD flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# One layout, built at the 150 MHz grade, serves both grades
BUILD := build/pimd
FUNC_SDC := flow/constraints/func_150.sdc
FUNC_PERIOD := 6.66
export PIMD_GRADE := 150
export PIMD_BUILD := $(BUILD)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
OPENROAD := openroad -no_init -exit
export QT_QPA_PLATFORM := offscreen

# Sources come from design.json once it exists
RTL := $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)
COMMON := flow/settings.tcl flow/open.tcl $(FUNC_SDC) flow/constraints/shift.sdc

.PHONY: synth floorplan scan place tree cts route finish eco views signoff check-floorplan check-floorplan-test clean \
  grade-files grade-files-check FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb
tree: $(BUILD)/tree.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.gds
views: $(BUILD)/views/pimd.lef

# Rewrite a stage's stamp only when the content of its inputs changes, so that dates alone redo nothing
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# Run a stage with its log, time and peak memory
define run
	@echo "== $(1)"
	@/usr/bin/time -o $(LOGS)/$(1).time -f "$(1) %e s %M kB" $(2) > $(LOGS)/$(1).log 2>&1 || \
	  { tail -30 $(LOGS)/$(1).log; exit 1; }
	@cat $(LOGS)/$(1).time
endef

$(STAMPS)/synth.hash: FORCE
	$(call stamp,$@,flow/synth.tcl flow/settings.tcl $(RTL) $(wildcard design.json))

$(BUILD)/synth.v: $(STAMPS)/synth.hash
	$(call run,synth,yosys -c flow/synth.tcl)
	@cat $(BUILD)/reports/synth_units.txt

$(STAMPS)/floorplan.hash: $(BUILD)/synth.v FORCE
	$(call stamp,$@,$< flow/floorplan.tcl flow/pdn.tcl $(COMMON))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)
	@cat $(BUILD)/reports/floorplan.txt

$(STAMPS)/scan.hash: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$@,$< flow/scan.tcl $(COMMON))

$(BUILD)/scan.odb: $(STAMPS)/scan.hash
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

$(STAMPS)/place.hash: $(BUILD)/scan.odb FORCE
	$(call stamp,$@,$< flow/place.tcl flow/checks.tcl $(COMMON))

$(BUILD)/place.odb: $(STAMPS)/place.hash
	$(call run,place,$(OPENROAD) flow/place.tcl)
	@cat $(BUILD)/reports/place_slack.txt

$(STAMPS)/tree.hash: $(BUILD)/place.odb FORCE
	$(call stamp,$@,$< flow/tree.tcl flow/clock_tree.tcl $(COMMON))

$(BUILD)/tree.odb: $(STAMPS)/tree.hash
	$(call run,tree,$(OPENROAD) flow/tree.tcl)

$(STAMPS)/cts.hash: $(BUILD)/tree.odb FORCE
	$(call stamp,$@,$< flow/cts.tcl flow/clock_balance.tcl flow/checks.tcl $(COMMON))

$(BUILD)/cts.odb: $(STAMPS)/cts.hash
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
	@cat $(BUILD)/reports/cts_slack.txt

$(STAMPS)/route.hash: $(BUILD)/cts.odb FORCE
	$(call stamp,$@,$< flow/route.tcl flow/checks.tcl $(COMMON))

$(BUILD)/route.odb: $(STAMPS)/route.hash
	$(call run,route,$(OPENROAD) flow/route.tcl)
	@cat $(BUILD)/reports/route_repaired_slack.txt

$(STAMPS)/eco.hash: $(BUILD)/route.odb FORCE
	$(call stamp,$@,$< flow/eco.tcl flow/extract.tcl flow/checks.tcl scripts/eco_met.awk $(COMMON))

# Repair the routed design in two rounds, each from the previous round's extraction, and in up to three more
# while the extracted design misses setup or hold or has a slew or capacitance violation
ECO_ROUNDS := 5

$(BUILD)/eco.odb: $(STAMPS)/eco.hash
	$(call run,eco_1,env ECO_ROUND=1 $(OPENROAD) flow/eco.tcl)
	@cat $(BUILD)/reports/eco_1_extracted_slack.txt $(BUILD)/reports/eco_1_slack.txt
	$(call run,eco_2,env ECO_ROUND=2 $(OPENROAD) flow/eco.tcl)
	@cat $(BUILD)/reports/eco_2_slack.txt
	@last=2; \
	while true; do \
	  status=0; \
	  awk -f scripts/eco_met.awk $(BUILD)/reports/eco_$${last}_slack.txt $(BUILD)/reports/eco_$${last}_electrical.txt || \
	    status=$$?; \
	  [ $$status -le 1 ] || exit 1; \
	  [ $$status -eq 1 ] && [ $$last -lt $(ECO_ROUNDS) ] || break; \
	  last=$$((last + 1)); \
	  echo "== eco_$$last"; \
	  /usr/bin/time -o $(LOGS)/eco_$$last.time -f "eco_$$last %e s %M kB" env ECO_ROUND=$$last \
	    $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_$$last.log 2>&1 || { tail -30 $(LOGS)/eco_$$last.log; exit 1; }; \
	  cat $(LOGS)/eco_$$last.time $(BUILD)/reports/eco_$${last}_slack.txt; \
	done; \
	echo "eco: round $$last is the last"; \
	cp $(BUILD)/eco_$$last.odb $@

$(STAMPS)/finish.hash: $(BUILD)/eco.odb FORCE
	$(call stamp,$@,$< flow/finish.tcl flow/checks.tcl flow/settings.tcl flow/open.tcl)

$(BUILD)/final.gds: $(STAMPS)/finish.hash
	$(call run,finish,$(OPENROAD) flow/finish.tcl)
	@cat $(BUILD)/reports/final_area.txt

# Write each corner's views and each mode's constraints in a session of its own
$(STAMPS)/views.hash: $(BUILD)/final.gds FORCE
	$(call stamp,$@,$(BUILD)/final.odb flow/views.tcl flow/settings.tcl $(FUNC_SDC) flow/constraints/shift.sdc)

$(BUILD)/views/pimd.lef: $(STAMPS)/views.hash
	$(call run,views_slow,env VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call run,views_fast,env VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call run,views_func,env VIEW_MODE=func $(OPENROAD) flow/views.tcl)
	$(call run,views_shift,env VIEW_MODE=shift $(OPENROAD) flow/views.tcl)
	@grep -h "^views:" $(LOGS)/views_slow.log $(LOGS)/views_fast.log $(LOGS)/views_func.log $(LOGS)/views_shift.log

# Rebuild every result to GDS and views, then run the sign-off command and the project's own checks
signoff: $(BUILD)/final.gds $(BUILD)/views/pimd.lef
	bash scripts/signoff.sh

include scripts/checks.mk
include scripts/views.mk
include scripts/proofs.mk

# Hold the placed design and the settings to the floorplan and scan targets
check-floorplan: $(BUILD)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep check_floorplan

# Show that the check catches a pin on the wrong side and a moved macro
check-floorplan-test: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/tests
	@echo "== settings with the report pins on the west side"
	@if CHECK_SETTINGS=tests/cases/floorplan/pin_side.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/tests/pin_side.log 2>&1; then echo "not caught"; exit 1; fi
	@grep "FAIL settings: east pins" $(BUILD)/tests/pin_side.log
	@echo "== placed design with the candidate list moved west"
	@$(OPENROAD) tests/cases/floorplan/moved_macro.tcl > $(BUILD)/tests/moved_macro_build.log 2>&1
	@if CHECK_PLACED=$(BUILD)/tests/moved_macro.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/tests/moved_macro.log 2>&1; then echo "not caught"; exit 1; fi
	@grep "FAIL macro u_generator" $(BUILD)/tests/moved_macro.log
	@echo "check-floorplan-test: both bad inputs were caught"

clean:
	rm -rf $(BUILD)

# Write the 150 MHz grade's functional constraints and design file, which differ from the 140 MHz ones in the
# period alone, and show that the committed copies are current
GRADE_FILES := flow/constraints/func_150.sdc design_150.json

grade-files:
	$(PYTHON) scripts/grade_files.py --period 6.66 --grade 150 --out .

grade-files-check:
	@mkdir -p $(BUILD)/grade
	@$(PYTHON) scripts/grade_files.py --period 6.66 --grade 150 --out $(BUILD)/grade
	@for file in $(GRADE_FILES); do \
	  cmp $$file $(BUILD)/grade/$$file || { echo "grade-files-check: FAIL $$file differs from its generator's"; exit 1; }; \
	done
	@echo "grade-files-check: PASS $(GRADE_FILES) are current"
