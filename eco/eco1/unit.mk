# Unit benches of ECO 1 on the patched RTL
# error_step_restart_tb drives the error unit cycle by cycle, and canceller_landing_tb finds the
# cycle in which each register write reaches the core through hierarchical probes. Both run on
# the RTL alone, outside the sign-off bench. They never rebuild the patched copy, which a fault
# may have changed, but fail when it was made from other patches than the present ones.
UNIT_DIR ?= $(ECO1_DIR)/unit
UNIT_RTL ?= $(ECO1_SRC)/rtl
UNIT_TB ?= $(ECO1_SRC)/tb
UNIT_BENCHES := error_step_restart_tb canceller_landing_tb
UNIT_RESTART_SOURCES = $(UNIT_RTL)/clock_gate.sv $(UNIT_RTL)/error_step.sv
# The canceller's files as the ECO's design description lists them, taken from UNIT_RTL
UNIT_LANDING_SOURCES = $(patsubst $(ECO1_SRC)/rtl/%,$(UNIT_RTL)/%,$(call design_field,files))

# Faults that the unit benches must catch, planted in a copy of the patched RTL
UNIT_FAULTS ?= restart_never_cleared restart_not_held warm_misses_restart restart_dropped_early restart_same_cycle

.PHONY: eco1-unit eco1-unit-selftest

# The benches are small, so four simulator threads are plenty.
eco1-unit eco1-unit-selftest: TOOL_THREADS = 4
eco1-unit eco1-unit-selftest: DESIGN_JSON = $(ECO1_DESIGN)

unit_source_check = cat $(ECO1_PATCHES) | md5sum | cmp -s - $(ECO1_SRC)/patched.md5 \
	|| { echo "FAIL  $(ECO1_SRC) is missing or was made from other patches: run make eco1-source"; exit 1; }

eco1-unit: $(SIM_MODELS)
	$(unit_source_check)
	mkdir -p $(UNIT_DIR)
	status=0; \
	$(call simulate,error_step_restart_tb,$(SIM_MODELS),$(GATE_DEFINES),$(UNIT_RESTART_SOURCES) \
	  $(UNIT_TB)/error_step_restart_tb.sv,) > $(UNIT_DIR)/error_step_restart_tb.log 2>&1 || status=1; \
	$(call simulate,canceller_landing_tb,$(SIM_MODELS),$(GATE_DEFINES),$(UNIT_LANDING_SOURCES) \
	  $(UNIT_TB)/canceller_landing_tb.sv,) > $(UNIT_DIR)/canceller_landing_tb.log 2>&1 || status=1; \
	passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  log=$(UNIT_DIR)/$$bench.log; \
	  grep -E '^(FAIL|ERROR)' $$log || true; \
	  line=$$(grep -E '^[a-z_ ]+: [0-9]+ passed, [0-9]+ failed$$' $$log | tail -1 || true); \
	  if [ -z "$$line" ]; then echo "FAIL  $$bench printed no summary, see $$log"; status=1; continue; fi; \
	  echo "$$line"; \
	  passed=$$((passed + $$(echo "$$line" | sed -E 's/.*: ([0-9]+) passed.*/\1/'))); \
	  failed=$$((failed + $$(echo "$$line" | sed -E 's/.* ([0-9]+) failed$$/\1/'))); \
	done; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ] || status=1; \
	echo "eco1 unit benches: $$passed passed, $$failed failed"; \
	exit $$status

# Each fault goes into its own copy of the patched RTL, at the path that its patch names, and a
# failed check counts as caught only when both benches ran to their summary.
eco1-unit-selftest:
	$(unit_source_check)
	rm -rf $(UNIT_DIR)/selftest
	status=0; \
	for fault in $(UNIT_FAULTS); do \
	  copy=$(UNIT_DIR)/selftest/$$fault; \
	  mkdir -p $$copy/$(ECO1_SRC); \
	  cp -r $(ECO1_SRC)/rtl $$copy/$(ECO1_SRC)/; \
	  patch -p1 -s -d $$copy < eco/eco1/faults/$$fault.patch || { echo "FAIL  $$fault does not apply"; status=1; continue; }; \
	  $(MAKE) --no-print-directory eco1-unit UNIT_RTL=$$copy/$(ECO1_SRC)/rtl UNIT_DIR=$$copy \
	    > $$copy/make.log 2>&1 || true; \
	  summaries=$$(grep -c -E '^[a-z_ ]+: [0-9]+ passed, [0-9]+ failed$$' $$copy/make.log || true); \
	  if [ "$$summaries" -eq $(words $(UNIT_BENCHES)) ] \
	      && grep -q -E '^eco1 unit benches: [0-9]+ passed, [1-9][0-9]* failed$$' $$copy/make.log; then \
	    echo "caught $$fault: $$(grep -E '^[a-z_ ]+: [0-9]+ passed, [0-9]+ failed$$' $$copy/make.log | paste -sd ';' | sed 's/;/; /g')"; \
	  else \
	    echo "FAIL  no unit check failed on $$fault, see $$copy/make.log"; status=1; \
	  fi; \
	done; \
	exit $$status
