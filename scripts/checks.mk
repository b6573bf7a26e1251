# Simulation checks

SCAN_DB ?= $(BUILD)/final.odb
CHECK_REPORTS := $(BUILD)/reports
SCAN_CASES := $(BUILD)/owncheck/cases
XSIM_CASES := $(BUILD)/owncheck/xsim

.PHONY: scan-sim scan-sim-test xsim xsim-test

# Shift a pattern through every chain of the database's netlist
scan-sim:
	@echo "== scan shift on $(SCAN_DB)"
	@BUILD=$(BUILD) SCAN_DB=$(SCAN_DB) SCAN_SUMMARY=$(CHECK_REPORTS)/scan-sim.txt bash scripts/scan_shift.sh

# Write a faulty copy of the database and require the check to fail with the given message
define scan_case
	@echo "== scan-sim-test: $(1)"
	@SCAN_DB=$(SCAN_DB) SCAN_BAD_DB=$(SCAN_CASES)/$(1).odb $(OPENROAD) tests/cases/scan/$(1).tcl \
	  > $(SCAN_CASES)/$(1)_write.log 2>&1 || { tail -5 $(SCAN_CASES)/$(1)_write.log; exit 1; }
	@grep "^$(1):" $(SCAN_CASES)/$(1)_write.log
	@if BUILD=$(BUILD) SCAN_DB=$(SCAN_CASES)/$(1).odb bash scripts/scan_shift.sh 2>&1 | tee $(SCAN_CASES)/$(1).log; then \
	  echo "scan-sim-test: $(1) not caught"; exit 1; fi
	@grep -qE "$(2)" $(SCAN_CASES)/$(1).log || { echo "scan-sim-test: $(1) failed for another reason"; exit 1; }
endef

# Show that the trace catches a moved scan input and the simulation a scan enable tied low
scan-sim-test:
	@mkdir -p $(SCAN_CASES) $(CHECK_REPORTS)
	@echo "scan-sim-test: FAIL not finished" > $(CHECK_REPORTS)/scan-sim-test.txt
	$(call scan_case,scd_moved,^Error: .*scan_shift: chain [0-7] forks or ends after)
	$(call scan_case,sce_tied_low,^scan_sim: chain [0-7] length [0-9]+ FAIL)
	@echo "scan-sim-test: PASS both bad inputs were caught, from $(SCAN_DB)" | tee $(CHECK_REPORTS)/scan-sim-test.txt

# Simulate the RTL in four states and look for unknown control outputs after reset
xsim:
	@echo "== unknown values after reset, RTL"
	@BUILD=$(BUILD) XSIM_SUMMARY=$(CHECK_REPORTS)/xsim.txt bash scripts/xsim.sh

# Show that the check catches a report valid without reset
xsim-test:
	@mkdir -p $(XSIM_CASES) $(CHECK_REPORTS)
	@echo "xsim-test: FAIL not finished" > $(CHECK_REPORTS)/xsim-test.txt
	@echo "== xsim-test: report_valid_reset"
	@if BUILD=$(BUILD) bash scripts/xsim.sh tests/cases/xsim/report_valid_reset.sed rtl/pimd_reporter.sv 2>&1 \
	  | tee $(XSIM_CASES)/report_valid_reset.log; then echo "xsim-test: report_valid_reset not caught"; exit 1; fi
	@grep -qE "^xsim: m_rpt_tvalid +FAIL unknown" $(XSIM_CASES)/report_valid_reset.log || \
	  { echo "xsim-test: report_valid_reset failed for another reason"; exit 1; }
	@echo "xsim-test: PASS the bad input was caught" | tee $(CHECK_REPORTS)/xsim-test.txt
