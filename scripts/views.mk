# Hand-off view checks

PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS := $(BUILD)/views
PORT_TIMING := $(BUILD)/reports/port_timing.tsv
VIEWS_CASES := $(BUILD)/owncheck/views
VIEW_FILES := pimd.lef pimd.v pimd_func.sdc pimd_shift.sdc pimd_slow.lib pimd_fast.lib pimd_slow.spef pimd_fast.spef

.PHONY: views-check views-check-test views-doc

# Time the flat block at its ports, at both corners, from the views' parasitics
$(PORT_TIMING): $(VIEWS)/pimd.lef scripts/port_timing.tcl
	$(call run,port_timing,$(OPENROAD) scripts/port_timing.tcl)
	@grep -h "^port_timing:" $(LOGS)/port_timing.log

# Hold the abstract to the pin plan and the timing models to flat timing
views-check: $(PORT_TIMING)
	@$(PYTHON) scripts/check_views.py --views $(VIEWS) --flat $(PORT_TIMING) --func-period $(FUNC_PERIOD) | tee $(BUILD)/reports/views-check.txt

# Copy the views with one file spoilt by a sed script (or removed without one), and require the given failure
define views_case
	@echo "== views-check-test: $(1)"
	@rm -rf $(VIEWS_CASES)/$(1) && mkdir -p $(VIEWS_CASES)/$(1)
	@for file in $(VIEW_FILES); do ln -s $(abspath $(VIEWS))/$$file $(VIEWS_CASES)/$(1)/$$file; done
	@rm $(VIEWS_CASES)/$(1)/$(2)
	@if [ -f tests/cases/views/$(1).sed ]; then \
	  sed -f tests/cases/views/$(1).sed $(VIEWS)/$(2) > $(VIEWS_CASES)/$(1)/$(2); \
	  if cmp -s $(VIEWS)/$(2) $(VIEWS_CASES)/$(1)/$(2); then echo "views-check-test: $(1) changed nothing"; exit 1; fi; \
	fi
	@if $(PYTHON) scripts/check_views.py --views $(VIEWS_CASES)/$(1) --flat $(PORT_TIMING) --func-period $(FUNC_PERIOD) > $(VIEWS_CASES)/$(1).log 2>&1; then \
	  echo "views-check-test: $(1) not caught"; exit 1; fi
	@grep -E "$(3)" $(VIEWS_CASES)/$(1).log || { echo "views-check-test: $(1) failed for another reason"; \
	  grep FAIL $(VIEWS_CASES)/$(1).log; exit 1; }
endef

# Show that the check catches a misplaced pin, a changed arc, a short obstruction, the chip's layer in use,
# an unknown statement, a cut library and a missing model
views-check-test: $(PORT_TIMING)
	@mkdir -p $(VIEWS_CASES) $(BUILD)/reports
	@echo "views-check-test: FAIL not finished" > $(BUILD)/reports/views-check-test.txt
	$(call views_case,pin_moved,pimd.lef,FAIL [0-9]+ of [0-9]+ signal pins .*s_cfg_tvalid .* not on the west edge)
	$(call views_case,setup_changed,pimd_slow.lib,FAIL slow: setup largest difference .* at s_smp_tvalid)
	$(call views_case,obstruction_short,pimd.lef,FAIL obstruction on Metal4)
	$(call views_case,topmetal2_pin,pimd.lef,FAIL nothing on TopMetal2; pins VDD)
	$(call views_case,unparsed_lef,pimd.lef,FAIL could not finish: .*unparsed line: PROPERTY)
	$(call views_case,truncated_lib,pimd_fast.lib,FAIL could not finish: .*pimd_fast.lib: 1 groups not closed)
	$(call views_case,missing_fast_lib,pimd_fast.lib,FAIL .*pimd_fast.lib is there)
	@echo "views-check-test: PASS all seven bad inputs were caught" | tee $(BUILD)/reports/views-check-test.txt

# Write the pin map and port table of doc/integration.rst from this build, naming the run (make views-doc RUN=r07)
views-doc: $(PORT_TIMING)
	@test -n "$(RUN)" || { echo "views-doc: name the run, as in make views-doc RUN=r07"; exit 1; }
	$(PYTHON) scripts/pin_map.py --lef $(VIEWS)/pimd.lef --run $(RUN) --output doc/pin_map.rst
	$(PYTHON) scripts/port_table.py --flat $(PORT_TIMING) --run $(RUN) --output doc/port_timing.rst
