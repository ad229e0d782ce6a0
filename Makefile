# Canceller layout flow

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR ?= build/flow
KIT ?= build/flow-kit
SDC_FILE ?= constraints/func.sdc
FLOW_THREADS ?= $(TOOL_THREADS)
OPENROAD ?= openroad
TCLSH ?= tclsh
PICTURE ?= doc/layout_placed.png

# Kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
TECH_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB_SLOW ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LEFS := $(SRAMS:%=$(KIT)/%.lef)
SRAM_LIBS ?= $(SRAMS:%=$(KIT)/%.lib)

export FLOW_THREADS
export FLOW_RESULTS := $(FLOW_DIR)
export PLATFORM_DIR TECH_LEF CELL_LEF SYNTH_NETLIST SDC_FILE
export MACRO_LEFS
export SLOW_LIBS := $(CELL_LIB_SLOW) $(SRAM_LIBS)

.PHONY: floorplan place placed-checks check-targets check-targets-selftest picture ci-flow clean-flow FORCE
FORCE:

floorplan: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_detail_place.odb $(FLOW_DIR)/reports/3_global_place.density.rpt \
	$(FLOW_DIR)/reports/3_detail_place.density.rpt $(FLOW_DIR)/reports/3_detail_place.congestion.rpt

# Run-time SRAM views
# The LEF copies gain antenna gate areas, and the Liberty copies lose the address and mask
# pin transition limit that no cell meets at the slow corner.
$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef flow/macro_lef.tcl
	@mkdir -p $(@D)
	$(TCLSH) flow/macro_lef.tcl $< $@

$(KIT)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	{ echo "/* Made by the flow Makefile from $(<F) without the pin max_transition of 0.04 ns */"; \
	  sed -E '/^\s*max_transition\s*:\s*0\.04\s*;/d' $<; } > $@

# Stage stamps
# A stamp holds the md5 of a stage's inputs and settings and is rewritten only when they
# change, so a stage reruns on new content, not on a new date.
SETTINGS = $(FLOW_THREADS) $(SYNTH_NETLIST) $(SDC_FILE) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF)
stamp = mkdir -p $(@D); { md5sum $(filter-out FORCE,$^); echo '$(SETTINGS)'; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
run = mkdir -p $(FLOW_DIR)/logs; start=$$(date +%s); \
	$(PNR) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(2).log; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/logs/stage_times.log

COMMON := flow/setup.tcl flow/settings.tcl flow/queries.tcl $(MACRO_LEFS) $(SLOW_LIBS) $(SDC_FILE)

$(FLOW_DIR)/1_synth.md5: flow/read_netlist.tcl $(COMMON) $(SYNTH_NETLIST) FORCE ; @$(stamp)
$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/1_synth.md5
	$(call run,read_netlist,1_synth)

$(FLOW_DIR)/2_floorplan.md5: flow/floorplan.tcl $(COMMON) $(FLOW_DIR)/1_synth.odb FORCE ; @$(stamp)
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.md5
	$(call run,floorplan,2_floorplan)

$(FLOW_DIR)/2_pdn.md5: flow/pdn.tcl $(COMMON) $(FLOW_DIR)/2_floorplan.odb FORCE ; @$(stamp)
$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/2_pdn.md5
	$(call run,pdn,2_pdn)

$(FLOW_DIR)/3_scan_swap.md5: flow/scan_swap.tcl $(COMMON) $(FLOW_DIR)/2_pdn.odb FORCE ; @$(stamp)
$(FLOW_DIR)/3_scan_swap.odb: $(FLOW_DIR)/3_scan_swap.md5
	$(call run,scan_swap,3_scan_swap)

$(FLOW_DIR)/3_global_place.md5: flow/global_place.tcl $(COMMON) $(FLOW_DIR)/3_scan_swap.odb FORCE ; @$(stamp)
$(FLOW_DIR)/3_global_place.odb: $(FLOW_DIR)/3_global_place.md5
	$(call run,global_place,3_global_place)

$(FLOW_DIR)/3_scan_stitch.md5: flow/scan_stitch.tcl $(COMMON) $(FLOW_DIR)/3_global_place.odb FORCE ; @$(stamp)
$(FLOW_DIR)/3_scan_stitch.odb: $(FLOW_DIR)/3_scan_stitch.md5
	$(call run,scan_stitch,3_scan_stitch)

$(FLOW_DIR)/3_detail_place.md5: flow/detail_place.tcl $(COMMON) $(FLOW_DIR)/3_scan_stitch.odb FORCE ; @$(stamp)
$(FLOW_DIR)/3_detail_place.odb: $(FLOW_DIR)/3_detail_place.md5
	$(call run,detail_place,3_detail_place)

# Reports and checks on the placed design
# These read the DEF in OpenROAD, so they do not depend on the router's database format.
LAYOUT_QUERIES := flow/queries.tcl flow/settings.tcl

$(FLOW_DIR)/reports/%.density.rpt: $(FLOW_DIR)/%.odb flow/region_density.tcl $(LAYOUT_QUERIES)
	LAYOUT_DEF=$(FLOW_DIR)/$*.def DENSITY_REPORT=$@ $(OPENROAD) -exit flow/region_density.tcl \
	  > $(FLOW_DIR)/logs/$*.density.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$*.density.log; exit 1; }
	cat $@

$(FLOW_DIR)/reports/3_detail_place.congestion.rpt: $(FLOW_DIR)/3_detail_place.odb flow/route_estimate.tcl
	$(call run,route_estimate,route_estimate)

placed-checks: $(FLOW_DIR)/3_detail_place.odb flow/placed_checks.tcl
	$(call run,placed_checks,placed_checks)

check-targets: $(FLOW_DIR)/3_detail_place.odb flow/check_targets.tcl $(LAYOUT_QUERIES)
	LAYOUT_DEF=$(FLOW_DIR)/3_detail_place.def $(OPENROAD) -exit flow/check_targets.tcl 2>&1 \
	  | grep -v '^\[INFO ODB' | tee $(FLOW_DIR)/reports/check_targets.rpt

# The check must fail on a layout whose first coefficient macro is flipped (N to FS).
check-targets-selftest: $(FLOW_DIR)/3_detail_place.odb flow/check_targets.tcl $(LAYOUT_QUERIES)
	mkdir -p $(FLOW_DIR)/selftest
	sed -E '0,/( sky130_sram_1kbyte_1rw1r_32x256_8 \+ FIXED \( [0-9]+ [0-9]+ \) )N ;/s//\1FS ;/' \
	  $(FLOW_DIR)/3_detail_place.def > $(FLOW_DIR)/selftest/flipped.def
	! cmp -s $(FLOW_DIR)/3_detail_place.def $(FLOW_DIR)/selftest/flipped.def
	if LAYOUT_DEF=$(FLOW_DIR)/selftest/flipped.def $(OPENROAD) -exit flow/check_targets.tcl \
	  > $(FLOW_DIR)/selftest/flipped.log 2>&1; then echo "flipped macro passed the check"; exit 1; fi
	grep -E '^FAIL .*in R0, found MX' $(FLOW_DIR)/selftest/flipped.log

picture: $(PICTURE)
$(PICTURE): $(FLOW_DIR)/3_detail_place.odb flow/picture.tcl $(LAYOUT_QUERIES)
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_detail_place.def PICTURE=$@ PICTURE_WIDTH=800 \
	  $(OPENROAD) -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 || { tail $(FLOW_DIR)/logs/picture.log; exit 1; }

# Continuous integration: synthesis to detailed placement with its checks
ci-flow: synth
	test -f "$(SDC_FILE)"
	$(MAKE) place
	$(MAKE) placed-checks
	$(MAKE) check-targets

clean-flow:
	rm -rf $(FLOW_DIR)

# Sign-off command runs
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/canceller.toml
SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench

.PHONY: ci ci-function ci-equiv ci-early

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/function

# The last netlist of the placement flow, with scan stitched, against the RTL
ci-equiv: $(FLOW_DIR)/3_detail_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_DIR)/3_detail_place.v EQUIV_DIR=$(FLOW_DIR)/equiv

ci-early: $(FLOW_DIR)/3_detail_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/3_detail_place.def --out build/signoff/early

# Continuous integration: every step runs, and the last line counts them
CI_STEPS ?= ci-function ci-flow ci-equiv ci-early check-targets-selftest

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
