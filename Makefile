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
PICTURE ?= doc/layout.png

# Kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
TECH_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB_SLOW ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LIB_FAST ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LEFS := $(SRAMS:%=$(KIT)/%.lef)
SRAM_LIBS ?= $(SRAMS:%=$(KIT)/%.lib)

export FLOW_THREADS
export FLOW_RESULTS := $(FLOW_DIR)
export PLATFORM_DIR TECH_LEF CELL_LEF SYNTH_NETLIST SDC_FILE
export MACRO_LEFS
export SLOW_LIBS := $(CELL_LIB_SLOW) $(SRAM_LIBS)
# Every stage gets the fast corner. Set on the routed-design repair alone, the libraries
# also reached each stage that its goal rebuilt, because make hands a target's variables
# on to its prerequisites, so the layout depended on the goal that built it.
export FAST_LIBS := $(CELL_LIB_FAST) $(SRAM_LIBS)
RC_RULES_DIR ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
export RC_RULES_SLOW ?= $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
export RC_RULES_FAST ?= $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre

.PHONY: floorplan place cts global-route route eco fill outline placed-checks check-targets check-targets-selftest picture \
	ci-flow clean-flow FORCE
FORCE:

floorplan: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_detail_place.odb $(FLOW_DIR)/reports/3_global_place.density.rpt \
	$(FLOW_DIR)/reports/3_detail_place.density.rpt $(FLOW_DIR)/reports/3_detail_place.congestion.rpt
cts: $(FLOW_DIR)/4_cts.odb
global-route: $(FLOW_DIR)/5_global_route.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_eco.odb
fill: $(FLOW_DIR)/6_final.odb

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

COMMON := flow/setup.tcl flow/settings.tcl flow/queries.tcl flow/trunk_access.tcl $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(SDC_FILE) $(TRUNK_LAYERS_HOOK)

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

$(FLOW_DIR)/4_cts.md5: flow/clock.tcl flow/clock_tree.tcl $(COMMON) $(FLOW_DIR)/3_detail_place.odb FORCE ; @$(stamp)
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.md5
	$(call run,clock,4_cts)

$(FLOW_DIR)/5_global_route.md5: flow/global_route.tcl flow/track_count.tcl flow/gcells.tcl $(COMMON) $(FLOW_DIR)/4_cts.odb FORCE ; @$(stamp)
$(FLOW_DIR)/5_global_route.odb: $(FLOW_DIR)/5_global_route.md5
	$(call run,global_route,5_global_route)

$(FLOW_DIR)/5_route.md5: flow/detail_route.tcl $(COMMON) $(FLOW_DIR)/5_global_route.odb FORCE ; @$(stamp)
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.md5
	$(call run,detail_route,5_route)

$(FLOW_DIR)/5_eco.md5: flow/eco.tcl $(COMMON) $(RC_RULES_SLOW) $(RC_RULES_FAST) $(FLOW_DIR)/5_route.odb FORCE ; @$(stamp)
$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_eco.md5
	$(call run,eco,5_eco)

$(FLOW_DIR)/6_final.md5: flow/fill.tcl $(COMMON) $(FLOW_DIR)/5_eco.odb FORCE ; @$(stamp)
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.md5
	$(call run,fill,6_final)

# Layout stream and hand-off views
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYER_TECH ?= $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)

.PHONY: gds views views-compare

# The fill stage writes final.def beside its database.
$(FLOW_DIR)/final.def: $(FLOW_DIR)/6_final.odb ;

gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds_merge.py $(LAYER_TECH) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	$(CELL_GDS) $(SRAM_GDS)
	mkdir -p $(FLOW_DIR)/logs
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $< --top $(RTL_TOP) --tech $(LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) --output $@ \
	  > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	grep -E '^(cells merged|pin shapes|via cuts|wrote)' $(FLOW_DIR)/logs/gds.log

# The hand-off views come from the database of the last ECO and its sign-off run. Those of
# the earlier releases stay buildable with VIEWS_FLOW and VIEWS_SIGNOFF set to their database
# and sign-off run, and folders of their own.
ECO1_DIR ?= build/eco1
ECO2_DIR ?= build/eco2
ECO3_DIR ?= build/eco3
ECO4_DIR ?= build/eco4
VIEWS_FLOW ?= $(ECO4_DIR)/flow
VIEWS_SIGNOFF ?= build/signoff/canceller_eco4
VIEWS_DIR ?= build/views
VIEWS_WORK ?= build/views-work
VIEWS_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_SLOW ?= ss_100C_1v60
VIEWS_MODES ?= func shift
VIEWS_SPEF_DIR ?= $(VIEWS_SIGNOFF)/parasitics
VIEWS_SDC_COPIES := $(patsubst constraints/%,$(VIEWS_WORK)/sdc/%,$(wildcard constraints/*.sdc))
VIEWS_FILES = $(RTL_TOP).gds $(RTL_TOP).lef $(RTL_TOP).v $(RTL_TOP).pg.v $(RTL_TOP).pins.txt \
	$(VIEWS_MODES:%=$(RTL_TOP).%.sdc) $(VIEWS_CORNERS:%=$(RTL_TOP).%.lib) $(VIEWS_CORNERS:%=$(RTL_TOP).%.spef)

# $(call views_session,CORNER,LOG,SETTINGS[,TOOL]): the view script in a session of its own,
# in the router unless another tool is named
views_session = VIEWS_CORNER=$(1) VIEWS_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBS)" $(3) \
	$(or $(4),$(PNR)) flow/views.tcl > $(VIEWS_WORK)/logs/$(2).log 2>&1 || { echo "FAIL  $(2): $(VIEWS_WORK)/logs/$(2).log"; status=1; }
VIEWS_TIMER = $(OPENROAD) -exit -no_splash -threads $(TOOL_THREADS)

# Run-time constraints for the timing models
# set_driving_cell names a cell of the slow library, and the model would count that driver
# into every input arc, so the copies leave it out and source each other.
$(VIEWS_WORK)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	{ echo "# Made by the Makefile from $< without set_driving_cell"; \
	  sed -E -e '/^\s*set_driving_cell\b/d' -e 's#^(\s*source\s+)constraints/#\1$(@D)/#' $<; } > $@
	! grep -q -E '^\s*set_driving_cell' $@

# One corner a session, since with several loaded the fast model takes the slow delays.
# The views take the sign-off command's parasitics, so its last run must be of this layout.
# The mode constraints are resolved on the netlist view with the slow corner's parasitics in
# the same timer as sign-off, so that the port budgets name the clock reference pins that
# sign-off timed with. They must then read cleanly on the netlist view alone.
views: $(VIEWS_FLOW)/6_final.odb $(VIEWS_FLOW)/final.gds flow/views.tcl flow/lef_abstract.py $(VIEWS_SDC_COPIES) $(SRAM_LIBS)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/logs
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(VIEWS_WORK)/logs/*.log $(VIEWS_WORK)/full.lef*
	layout=$$(sha256sum $(VIEWS_FLOW)/final.def | cut -d ' ' -f 1); \
	grep -q "$$layout" $(VIEWS_SIGNOFF)/report.json || \
	  { echo "FAIL  $(VIEWS_SIGNOFF) holds no sign-off run of $(VIEWS_FLOW)/final.def: run make signoff first"; exit 1; }
	cp $(VIEWS_FLOW)/final.gds $(VIEWS_DIR)/$(RTL_TOP).gds
	status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  $(call views_session,$$corner,$$corner,VIEWS_DB=$(VIEWS_FLOW)/6_final.odb VIEWS_SDC=$(VIEWS_WORK)/sdc/func.sdc \
	    VIEWS_SPEF_IN=$(VIEWS_SPEF_DIR)/$$corner.spef VIEWS_SPEF=$(VIEWS_DIR)/$(RTL_TOP).$$corner.spef \
	    VIEWS_LIBERTY=$(VIEWS_DIR)/$(RTL_TOP).$$corner.lib); \
	done; \
	$(call views_session,$(VIEWS_SLOW),abstract,VIEWS_DB=$(VIEWS_FLOW)/6_final.odb VIEWS_LEF=$(VIEWS_WORK)/full.lef \
	  VIEWS_TRACKS=$(VIEWS_WORK)/full.lef.tracks VIEWS_NETLIST=$(VIEWS_DIR)/$(RTL_TOP).v \
	  VIEWS_NETLIST_POWER=$(VIEWS_DIR)/$(RTL_TOP).pg.v VIEWS_PINS=$(VIEWS_DIR)/$(RTL_TOP).pins.txt); \
	python3 flow/lef_abstract.py --lef $(VIEWS_WORK)/full.lef --tracks $(VIEWS_WORK)/full.lef.tracks \
	  --output $(VIEWS_DIR)/$(RTL_TOP).lef >> $(VIEWS_WORK)/logs/abstract.log 2>&1 || status=1; \
	for mode in $(VIEWS_MODES); do \
	  sdc=$(VIEWS_DIR)/$(RTL_TOP).$$mode.sdc; \
	  $(call views_session,$(VIEWS_SLOW),$$mode,VIEWS_NETLIST_IN=$(VIEWS_DIR)/$(RTL_TOP).v VIEWS_TOP=$(RTL_TOP) \
	    VIEWS_SPEF_IN=$(VIEWS_SPEF_DIR)/$(VIEWS_SLOW).spef VIEWS_SDC=constraints/$$mode.sdc VIEWS_SDC_OUT=$$sdc,$(VIEWS_TIMER)); \
	  if grep -n -E '^\s*source\b|/(opt|usr|home|work|var|tmp)/' $$sdc; then echo "FAIL  $$sdc leans on files outside the views"; status=1; fi; \
	  $(call views_session,$(VIEWS_SLOW),$$mode.alone,VIEWS_NETLIST_IN=$(VIEWS_DIR)/$(RTL_TOP).v VIEWS_TOP=$(RTL_TOP) \
	    VIEWS_SDC_ALONE=$$sdc,$(VIEWS_TIMER)); \
	done; \
	grep -h -E '^(obstructions|reserved tracks|pins):' $(VIEWS_WORK)/logs/abstract.log || status=1; \
	grep -h -E '^[A-Za-z0-9_]+: parasitics from|routing blockages|read without warnings' $(VIEWS_WORK)/logs/*.log || true; \
	grep -h -E '^(\[ERROR|Error)' $(VIEWS_WORK)/logs/*.log && status=1; \
	for file in $(VIEWS_FILES); do \
	  if [ -s $(VIEWS_DIR)/$$file ]; then ls -l $(VIEWS_DIR)/$$file; else echo "FAIL  $(VIEWS_DIR)/$$file is missing or empty"; status=1; fi; \
	done; \
	exit $$status

# Liberty views against sign-off timing on four port arcs at each corner
# The sign-off side times the netlist view with the SPEF view of the corner and the mode's
# constraints. Run make views first.
VIEWS_COMPARE_MODE ?= func
VIEWS_COMPARE := $(VIEWS_DIR)/liberty_compare.txt

views-compare: flow/liberty_compare.tcl $(SRAM_LIBS)
	mkdir -p $(VIEWS_WORK)/compare $(VIEWS_WORK)/logs
	for file in $(RTL_TOP).v $(RTL_TOP).lef $(RTL_TOP).$(VIEWS_COMPARE_MODE).sdc $(VIEWS_CORNERS:%=$(RTL_TOP).%.lib) \
	    $(VIEWS_CORNERS:%=$(RTL_TOP).%.spef); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "FAIL  $(VIEWS_DIR)/$$file is missing: run make views first"; exit 1; }; \
	done
	rm -f $(VIEWS_WORK)/compare/* $(VIEWS_COMPARE)
	for corner in $(VIEWS_CORNERS); do \
	  for step in signoff model; do \
	    COMPARE_STEP=$$step COMPARE_CORNER=$$corner COMPARE_TOP=$(RTL_TOP) COMPARE_NETLIST=$(VIEWS_DIR)/$(RTL_TOP).v \
	    COMPARE_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
	    COMPARE_SPEF=$(VIEWS_DIR)/$(RTL_TOP).$$corner.spef COMPARE_SDC=constraints/$(VIEWS_COMPARE_MODE).sdc \
	    COMPARE_LEF=$(VIEWS_DIR)/$(RTL_TOP).lef COMPARE_LIBERTY=$(VIEWS_DIR)/$(RTL_TOP).$$corner.lib \
	    COMPARE_VIEW_SDC=$(VIEWS_DIR)/$(RTL_TOP).$(VIEWS_COMPARE_MODE).sdc \
	    COMPARE_FIGURES=$(VIEWS_WORK)/compare/$$corner.tsv COMPARE_WRAPPER=$(VIEWS_WORK)/compare/wrapper.v \
	    COMPARE_TABLE=$(VIEWS_COMPARE) \
	      $(OPENROAD) -exit -no_splash -threads $(TOOL_THREADS) flow/liberty_compare.tcl \
	      > $(VIEWS_WORK)/logs/compare.$$corner.$$step.log 2>&1 || \
	      { tail -5 $(VIEWS_WORK)/logs/compare.$$corner.$$step.log; rm -f $(VIEWS_COMPARE); exit 1; }; \
	  done; \
	done
	test $$(grep -c -v -E '^(#|corner )' $(VIEWS_COMPARE)) -eq $$((4 * $(words $(VIEWS_CORNERS)))) || \
	  { echo "FAIL  $(VIEWS_COMPARE) lacks rows"; rm -f $(VIEWS_COMPARE); exit 1; }
	cat $(VIEWS_COMPARE)

# Standard-cell area of each unit in the scan-inserted netlist, with padding, and where it lies
# by plan region at the first global placement. Global placement leaves the netlist as it is,
# so its database gives the same unit areas as the scan-inserted one.
.PHONY: unit-areas
unit-areas: $(FLOW_DIR)/3_global_place.odb flow/unit_areas.tcl
	UNIT_AREAS_DB=$(FLOW_DIR)/3_global_place.odb UNIT_AREAS_REPORT=$(FLOW_DIR)/reports/unit_areas.rpt \
	  $(PNR) flow/unit_areas.tcl > $(FLOW_DIR)/logs/unit_areas.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/unit_areas.log; exit 1; }
	cat $(FLOW_DIR)/reports/unit_areas.rpt

# Cells that placement, the tree and the repairs add, by kind and stage
.PHONY: cell-origins
cell-origins: $(FLOW_DIR)/6_final.odb flow/cell_origins.tcl
	CELL_ORIGINS_REPORT=$(FLOW_DIR)/reports/cell_origins.rpt \
	  $(PNR) flow/cell_origins.tcl > $(FLOW_DIR)/logs/cell_origins.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/cell_origins.log; exit 1; }
	cat $(FLOW_DIR)/reports/cell_origins.rpt

# Global route overflow against the plan's limit, after the first route and after the repairs
.PHONY: route-overflow
route-overflow: $(FLOW_DIR)/5_global_route.odb
	@awk '/^global route overflow/ { print } /no figure printed/ { bad = 1 } \
	  /^global route overflow:/ { seen++; if ($$4 + 0 > $$7 + 0) bad = 1 } \
	  END { if (seen < 2) print "FAIL  no overflow figure of the first route and the route after the repairs in " FILENAME; \
	    exit (seen < 2 || bad) }' \
	  $(FLOW_DIR)/reports/5_global_route.overflow.rpt

# Reports and checks on the placed design
# These read the DEF in OpenROAD, so they do not depend on the router's database format.
LAYOUT_QUERIES := flow/queries.tcl flow/settings.tcl

# Overflowing gcell edges of the global route after the repairs, with the nets that use each
# and a map excerpt around it
.PHONY: overflow-map
overflow-map: $(FLOW_DIR)/reports/5_global_route.overflow_map.rpt
$(FLOW_DIR)/reports/5_global_route.overflow_map.rpt: $(FLOW_DIR)/5_global_route.odb flow/overflow_map.tcl flow/gcells.tcl $(LAYOUT_QUERIES)
	total=$$(sed -n 's/^global route overflow: \([0-9][0-9]*\) tracks .*after the repairs$$/\1/p' \
	  $(FLOW_DIR)/reports/5_global_route.overflow.rpt); \
	test -n "$$total" || { echo "FAIL  no overflow figure after the repairs in $(FLOW_DIR)/reports/5_global_route.overflow.rpt"; exit 1; }; \
	OVERFLOW_DB=$(FLOW_DIR)/5_global_route.odb OVERFLOW_CONGESTION=$(FLOW_DIR)/reports/5_global_route.congestion.rpt \
	  OVERFLOW_TOTAL=$$total OVERFLOW_MAP=$@ $(PNR) flow/overflow_map.tcl > $(FLOW_DIR)/logs/overflow_map.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/logs/overflow_map.log; exit 1; }
	grep -E '^(no overflowing|[0-9]+ overflowing|[a-z]+ edge|  (met|[a-z ,]+ +[0-9]+ ))' $@ | cut -c1-150

# Tracks and nets at the north-east corner of the coefficient row, on the global route after
# the repairs, with the nets that the repairs made
.PHONY: track-count
track-count: $(FLOW_DIR)/reports/5_global_route.track_count.rpt
$(FLOW_DIR)/reports/5_global_route.track_count.rpt: $(FLOW_DIR)/5_global_route.odb $(FLOW_DIR)/4_cts.def flow/track_count.tcl \
	flow/gcells.tcl $(LAYOUT_QUERIES)
	TRACK_DB=$(FLOW_DIR)/5_global_route.odb TRACK_TREE_DEF=$(FLOW_DIR)/4_cts.def TRACK_REPORT=$@ \
	  $(PNR) flow/track_count.tcl > $(FLOW_DIR)/logs/track_count.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/track_count.log; exit 1; }
	cat $@

# Tracks and crossing nets of the strip, the bank openings, the lane columns and the north
# channel, on the final routed layout
.PHONY: space-report
space-report: $(FLOW_DIR)/reports/6_final.space.rpt
$(FLOW_DIR)/reports/6_final.space.rpt: $(FLOW_DIR)/6_final.odb flow/space_report.tcl $(LAYOUT_QUERIES)
	SPACE_DB=$(FLOW_DIR)/6_final.odb SPACE_REPORT=$@ \
	  $(PNR) flow/space_report.tcl > $(FLOW_DIR)/logs/space_report.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/space_report.log; exit 1; }
	cat $@

$(FLOW_DIR)/reports/%.density.rpt: $(FLOW_DIR)/%.odb flow/region_density.tcl $(LAYOUT_QUERIES)
	LAYOUT_DEF=$(FLOW_DIR)/$*.def DENSITY_REPORT=$@ $(OPENROAD) -exit flow/region_density.tcl \
	  > $(FLOW_DIR)/logs/$*.density.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$*.density.log; exit 1; }
	cat $@

$(FLOW_DIR)/reports/3_detail_place.congestion.rpt: $(FLOW_DIR)/3_detail_place.odb flow/route_estimate.tcl flow/overflow_map.tcl flow/gcells.tcl \
	$(LAYOUT_QUERIES) $(ROUTABILITY_HOOK)
	$(call run,route_estimate,route_estimate)

# Outline that the plan's utilization definition gives, against the layout's
outline: $(FLOW_DIR)/reports/outline.rpt
$(FLOW_DIR)/reports/outline.rpt: $(FLOW_DIR)/3_scan_swap.odb flow/outline.tcl $(LAYOUT_QUERIES)
	OUTLINE_DEF=$(FLOW_DIR)/3_scan_swap.def OUTLINE_REPORT=$@ $(OPENROAD) -exit -no_splash flow/outline.tcl \
	  > $(FLOW_DIR)/logs/outline.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/outline.log; exit 1; }
	cat $@

placed-checks: $(FLOW_DIR)/3_detail_place.odb flow/placed_checks.tcl
	$(call run,placed_checks,placed_checks)

check-targets: $(FLOW_DIR)/3_detail_place.odb $(FLOW_DIR)/reports/3_global_place.density.rpt flow/check_targets.tcl $(LAYOUT_QUERIES)
	LAYOUT_DEF=$(FLOW_DIR)/3_detail_place.def DENSITY_REPORT=$(FLOW_DIR)/reports/3_global_place.density.rpt \
	  $(OPENROAD) -exit flow/check_targets.tcl 2>&1 \
	  | grep -v '^\[INFO ODB' | tee $(FLOW_DIR)/reports/check_targets.rpt

# The check must fail on a layout whose first coefficient macro stands upright (R0), and on
# one whose history bank 1 is mirrored, which turns its port 0 away from bank 0.
# Lane 2 one mesh pitch higher, as in the floorplan before its north channel was widened
MESH_PITCH_DBU := 27780
CHECK_FAULTS := upright mirrored raised

check-targets-selftest: $(FLOW_DIR)/3_detail_place.odb $(FLOW_DIR)/reports/3_global_place.density.rpt flow/check_targets.tcl $(LAYOUT_QUERIES)
	mkdir -p $(FLOW_DIR)/selftest
	sed -E '0,/( sky130_sram_1kbyte_1rw1r_32x256_8 \+ FIXED \( [0-9]+ [0-9]+ \) )F?[NSEW] ;/s//\1N ;/' \
	  $(FLOW_DIR)/3_detail_place.def > $(FLOW_DIR)/selftest/upright.def
	sed -E '/gen_bank\\\[1\\\][^ ]* sky130_sram_2kbyte_1rw1r_32x512_8 \+ FIXED /{s/ F([NSEW]) ;$$/ \1 ;/;t;s/ ([NSEW]) ;$$/ F\1 ;/}' \
	  $(FLOW_DIR)/3_detail_place.def > $(FLOW_DIR)/selftest/mirrored.def
	awk '/gen_lane\\\[2\\\][^ ]* sky130_sram_1kbyte_1rw1r_32x256_8 \+ FIXED \(/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 2) += $(MESH_PITCH_DBU); break } } { print }' \
	  $(FLOW_DIR)/3_detail_place.def > $(FLOW_DIR)/selftest/raised.def
	for fault in $(CHECK_FAULTS); do \
	  if cmp -s $(FLOW_DIR)/3_detail_place.def $(FLOW_DIR)/selftest/$$fault.def; then echo "no macro was changed for $$fault"; exit 1; fi; \
	  if LAYOUT_DEF=$(FLOW_DIR)/selftest/$$fault.def DENSITY_REPORT=$(FLOW_DIR)/reports/3_global_place.density.rpt \
	    $(OPENROAD) -exit flow/check_targets.tcl > $(FLOW_DIR)/selftest/$$fault.log 2>&1; then \
	    echo "$$fault layout passed the check"; exit 1; \
	  fi; \
	  echo "== $$fault layout"; \
	  grep -E '^(FAIL|Error)|target\(s\) missed' $(FLOW_DIR)/selftest/$$fault.log; \
	done
	grep -q -E '^FAIL  gen_lane.* in [A-Z0-9]+, found R0$$' $(FLOW_DIR)/selftest/upright.log
	grep -q -E '^FAIL  .*gen_bank.\[1.* in [A-Z0-9]+, found [A-Z0-9]+$$' $(FLOW_DIR)/selftest/mirrored.log
	grep -q -E '^FAIL  coefficient macros of lanes 0 to 2 .* 28.03 28.03 28\.[0-9]+ um below it' $(FLOW_DIR)/selftest/raised.log

# The check that the router kept other nets off the trunk pins' plates must count wires at
# plates set two tracks off the pins of the routed design.
.PHONY: trunk-access-selftest
trunk-access-selftest: $(FLOW_DIR)/5_route.odb flow/trunk_access_faults.tcl
	$(call run,trunk_access_faults,trunk_access_faults)
	grep -E '^plates two tracks off: [1-9][0-9]* met3 shape' $(FLOW_DIR)/logs/trunk_access_faults.log

# Where the trunk via stacks sit against their plates on the routed design
.PHONY: plate-report
plate-report: $(FLOW_DIR)/5_eco.odb flow/plate_report.tcl
	export PLATE_STAGE=5_eco; $(call run,plate_report,plate_report)
	grep -E '^trunk plates: [0-9]+ pins' $(FLOW_DIR)/logs/plate_report.log

picture: $(PICTURE)
$(PICTURE): $(FLOW_DIR)/final.def flow/picture.tcl $(LAYOUT_QUERIES)
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE=$@ PICTURE_WIDTH=480 \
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
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-equiv ci-early signoff

# Sign-off of the routed design
# Everything is rebuilt from the checkout as far as it is out of date, then the sign-off
# command and the project's own checks all run on the final layout, then on the layout of
# each ECO, and the target fails if any of them fails. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/canceller
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) synth
	$(MAKE) fill gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(FLOW_DIR)/final.def CLOCK_PARASITICS=spef \
	  CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/%CORNER%.spef || status=1; \
	$(MAKE) --no-print-directory route-overflow || status=1; \
	$(MAKE) --no-print-directory compliance COMPLIANCE_DEF=$(FLOW_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLISTS="$(SYNTH_NETLIST) $(FLOW_DIR)/final.v" || status=1; \
	$(MAKE) --no-print-directory equiv-chain || status=1; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	$(MAKE) --no-print-directory eco2-signoff || status=1; \
	$(MAKE) --no-print-directory eco3-signoff || status=1; \
	$(MAKE) --no-print-directory eco4-signoff || status=1; \
	echo "make signoff: exit $$status"; \
	exit $$status

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/function

# The ECO's patched copy against its own configuration, and its unit benches with their self-test
ci-eco1: eco1-source
	$(SIGNOFF) run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/eco1-function
	$(MAKE) --no-print-directory eco1-unit
	$(MAKE) --no-print-directory eco1-unit-selftest

# The metal-only ECO's configuration: the lock and the design description
ci-eco2: eco1-source
	$(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out build/signoff/eco2-design

# The power recovery ECO's configuration: the lock and the design description
ci-eco3: eco1-source
	$(SIGNOFF) run $(ECO3_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out build/signoff/eco3-design

# The functional ECO's copy against its own configuration: the lock, the design description
# and the bench with the ECO's case
ci-eco4: eco4-source
	$(SIGNOFF) run $(ECO4_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/eco4-function

# The last netlist of the placement flow, with scan stitched, against the RTL
ci-equiv: $(FLOW_DIR)/3_detail_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_DIR)/3_detail_place.v EQUIV_DIR=$(FLOW_DIR)/equiv

# Equivalence chain of the final netlist
# The placed netlist is proved against the RTL with scan_en at 0, and the final netlist, after
# the last repair and fill, against the placed one with registers paired by name and scan free.
# The netlists are order-only inputs, so no proof starts a layout stage, and each target passes
# only on the summary line of a full proof.
EQUIV_PLACED_NETLIST ?= $(FLOW_DIR)/3_detail_place.v
EQUIV_PLACED_DIR ?= $(FLOW_DIR)/equiv-placed
EQUIV_FINAL_NETLIST ?= $(FLOW_DIR)/final.v
EQUIV_FINAL_DIR ?= $(FLOW_DIR)/equiv-final

.PHONY: equiv-chain equiv-placed equiv-final equiv-final-selftest

equiv-chain:
	status=0; \
	$(MAKE) --no-print-directory equiv-placed || status=1; \
	$(MAKE) --no-print-directory equiv-final || status=1; \
	exit $$status

equiv-placed: | $(EQUIV_PLACED_NETLIST)
	mkdir -p $(EQUIV_PLACED_DIR)
	status=0; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(EQUIV_PLACED_NETLIST) EQUIV_DIR=$(EQUIV_PLACED_DIR) \
	  > $(EQUIV_PLACED_DIR)/make.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL) ' $(EQUIV_PLACED_DIR)/make.log || echo "FAIL  no equivalence summary in $(EQUIV_PLACED_DIR)/make.log"; \
	grep -q -E '^pass  equivalence of $(EQUIV_PLACED_NETLIST) with the RTL .*: ([1-9][0-9]*) of \1 compare points proved .*, scan_en held at 0, .*, result: proved$$' \
	  $(EQUIV_PLACED_DIR)/make.log || status=1; \
	exit $$status

equiv-final: | $(EQUIV_PLACED_NETLIST) $(EQUIV_FINAL_NETLIST)
	mkdir -p $(EQUIV_FINAL_DIR)
	status=0; \
	$(MAKE) --no-print-directory equiv EQUIV_GOLDEN_NETLIST=$(EQUIV_PLACED_NETLIST) EQUIV_NETLIST=$(EQUIV_FINAL_NETLIST) \
	  EQUIV_DIR=$(EQUIV_FINAL_DIR) > $(EQUIV_FINAL_DIR)/make.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL) ' $(EQUIV_FINAL_DIR)/make.log || echo "FAIL  no equivalence summary in $(EQUIV_FINAL_DIR)/make.log"; \
	grep -q -E '^pass  equivalence of $(EQUIV_FINAL_NETLIST) with $(EQUIV_PLACED_NETLIST) .*: ([1-9][0-9]*) of \1 compare points proved .*, registers paired by name, .*, result: proved$$' \
	  $(EQUIV_FINAL_DIR)/make.log || status=1; \
	exit $$status

# Two bad final netlists, each of which the proof against the placed netlist must find to differ:
# the first two-input AND that a register of filter lane 0 drives becomes an OR, and the first
# copy of a clock gate takes its enable from another gate's enable net.
EQUIV_SELFTEST_DIR ?= $(FLOW_DIR)/equiv-final-selftest

equiv-final-selftest: | $(EQUIV_PLACED_NETLIST) $(EQUIV_FINAL_NETLIST)
	mkdir -p $(EQUIV_SELFTEST_DIR)
	sed -E '0,/^( sky130_fd_sc_hd__)and2(_[0-9]+ _[0-9]+_ \(\.A\(\\gen_lane\[0\]\.u_lane\.)/s//\1or2\2/' \
	  $(EQUIV_FINAL_NETLIST) > $(EQUIV_SELFTEST_DIR)/swapped.v
	if cmp -s $(EQUIV_FINAL_NETLIST) $(EQUIV_SELFTEST_DIR)/swapped.v; then echo "FAIL  no cell was swapped"; exit 1; fi
	diff $(EQUIV_FINAL_NETLIST) $(EQUIV_SELFTEST_DIR)/swapped.v | grep '^>' || true
	python3 tools/equiv_job.py move-gate --netlist $(EQUIV_FINAL_NETLIST) --top $(RTL_TOP) --output $(EQUIV_SELFTEST_DIR)/moved.v
	status=0; \
	for bad in swapped moved; do \
	  if $(MAKE) --no-print-directory equiv-final EQUIV_FINAL_NETLIST=$(EQUIV_SELFTEST_DIR)/$$bad.v \
	      EQUIV_FINAL_DIR=$(EQUIV_SELFTEST_DIR)/$$bad; then \
	    echo "FAIL  the $$bad netlist passed the proof"; status=1; \
	  elif grep -q -E '^FAIL  equivalence of .* result: differs$$' $(EQUIV_SELFTEST_DIR)/$$bad/make.log; then \
	    echo "pass  the $$bad netlist differs"; \
	  else \
	    echo "FAIL  the $$bad netlist was not found to differ"; status=1; \
	  fi; \
	done; \
	exit $$status

ci-early: $(FLOW_DIR)/3_detail_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/3_detail_place.def --out build/signoff/early

# Continuous integration: every step runs, and the last line counts them
CI_STEPS ?= ci-function ci-flow ci-equiv ci-early check-targets-selftest scan-shift four-state ci-eco1 ci-eco2 ci-eco3 ci-eco4

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Own checks: scan shift, four-state run, clock insertion and manufacturability rules
# Each check fails on any miss. Each self-test builds a bad input and expects that check to
# fail on it.
CHECKS_DIR ?= build/checks
CELL_MODELS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SIM_MODELS = $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAMS:%=$(CHECKS_DIR)/models/%.v)
GATE_DEFINES := FUNCTIONAL UNIT_DELAY=
hide_tool_messages = { grep -v -E '^\[(INFO|WARNING) ' $(1) || true; }

.PHONY: scan-shift scan-shift-selftest four-state four-state-selftest clock-report clock-report-selftest \
	compliance compliance-selftest

# Run-time SRAM models
# The copies stay silent on each access, which would otherwise fill the simulation logs.
$(CHECKS_DIR)/models/%.v: $(SRAM_DIR)/verilog/%.v
	@mkdir -p $(@D)
	{ echo "// Made by the Makefile from $(<F) with VERBOSE set to 0"; \
	  sed -E 's/^(\s*parameter VERBOSE = )1/\10/' $<; } > $@
	grep -q 'parameter VERBOSE = 0' $@

# Scan shift through every chain of a stitched netlist
# The chains are traced in the netlist and held to the stitching report, then the
# simulation shifts a pattern through each at the planned length. Netlists and layouts are
# order-only inputs here, so a check never starts a flow stage that is merely out of date.
SCAN_NETLIST ?= $(FLOW_DIR)/3_detail_place.v
SCAN_REPORT ?= $(dir $(SCAN_NETLIST))reports/3_scan_stitch.chains.rpt
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_INPUTS = flow/scan_chains.tcl flow/queries.tcl flow/settings.tcl tb/scan_shift_tb.sv $(MACRO_LEFS) $(SIM_MODELS)

scan-shift: $(SCAN_INPUTS) | $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/chains.args
	status=0; \
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REPORT=$(SCAN_REPORT) SCAN_PLUSARGS=$(SCAN_DIR)/chains.args \
	  $(OPENROAD) -exit -no_splash flow/scan_chains.tcl > $(SCAN_DIR)/chains.log 2>&1 || status=1; \
	$(call hide_tool_messages,$(SCAN_DIR)/chains.log); \
	test -s $(SCAN_DIR)/chains.args; \
	$(call simulate,scan_shift_tb,$(SIM_MODELS),$(GATE_DEFINES),$(SCAN_NETLIST) tb/scan_shift_tb.sv,$$(cat $(SCAN_DIR)/chains.args)) \
	  > $(SCAN_DIR)/shift.log 2>&1 || status=1; \
	grep -E '^(chain [0-9]|scan shift|ERROR)' $(SCAN_DIR)/shift.log || status=1; \
	grep -q -E '^scan shift: 8 passed, 0 failed' $(SCAN_DIR)/shift.log || status=1; \
	exit $$status

scan-shift-selftest: $(SCAN_INPUTS) flow/scan_faults.tcl | $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)/selftest
	$(TCLSH) flow/scan_faults.tcl $(SCAN_NETLIST) $(SCAN_DIR)/selftest
	for fault in swapped cut; do \
	  if $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_DIR)/selftest/$$fault.v SCAN_REPORT=$(SCAN_REPORT) \
	      SCAN_DIR=$(SCAN_DIR)/selftest/$$fault > $(SCAN_DIR)/selftest/$$fault.log 2>&1; then \
	    echo "$$fault netlist passed the scan shift"; exit 1; \
	  fi; \
	  echo "== $$fault netlist"; \
	  grep -E '^FAIL' $(SCAN_DIR)/selftest/$$fault/chains.log | head -4; \
	  grep -E '^chain [0-9].*FAIL' $(SCAN_DIR)/selftest/$$fault/shift.log; \
	  grep -E '^scan shift: [0-9]+ passed, [1-9][0-9]* failed' $(SCAN_DIR)/selftest/$$fault/shift.log; \
	done

# Four-state run from an unknown start: the RTL, the synthesized netlist and the stitched one
FOUR_STATE_DIR ?= $(CHECKS_DIR)/four_state
FOUR_STATE_NETLISTS ?= $(SYNTH_NETLIST) $(SCAN_NETLIST)
FOUR_STATE_ARGS ?=

four-state: tb/four_state_tb.sv $(RTL_FILES) $(SIM_MODELS) | $(FOUR_STATE_NETLISTS)
	mkdir -p $(FOUR_STATE_DIR)
	status=0; \
	for design in rtl $(FOUR_STATE_NETLISTS); do \
	  if [ $$design = rtl ]; then sources='$(RTL_FILES)'; log=$(FOUR_STATE_DIR)/rtl.log; \
	  else sources=$$design; log=$(FOUR_STATE_DIR)/$$(basename $$design .v).log; fi; \
	  echo "== $$design"; \
	  $(call simulate,four_state_tb,$(SIM_MODELS),$(GATE_DEFINES) $(RTL_DEFINES),$$sources tb/four_state_tb.sv,$(FOUR_STATE_ARGS)) \
	    > $$log 2>&1 || status=1; \
	  grep -E 'is unknown|unknown at|cleaned samples|^ID|^four-state|^ERROR' $$log || true; \
	  grep -q '^four-state: 1 passed, 0 failed' $$log || status=1; \
	done; \
	exit $$status

# Without reset the state stays unknown, so the run must fail.
four-state-selftest: tb/four_state_tb.sv $(RTL_FILES) $(SIM_MODELS)
	mkdir -p $(FOUR_STATE_DIR)/selftest
	if $(MAKE) --no-print-directory four-state FOUR_STATE_NETLISTS= FOUR_STATE_ARGS=+skip_reset \
	    FOUR_STATE_DIR=$(FOUR_STATE_DIR)/selftest > $(FOUR_STATE_DIR)/selftest/make.log 2>&1; then \
	  echo "the run without reset passed"; exit 1; \
	fi
	grep -E 'unknown at' $(FOUR_STATE_DIR)/selftest/rtl.log
	grep -E '^four-state: 0 passed, 1 failed' $(FOUR_STATE_DIR)/selftest/rtl.log

# Clock insertion delay and skew at every corner and mode
# CLOCK_PARASITICS is placement, global_route or spef; with spef, %CORNER% in CLOCK_SPEF
# stands for the corner. The SRAM views are typical only, so their pin loads are estimates.
CLOCK_DEF ?= $(FLOW_DIR)/3_detail_place.def
CLOCK_DIR ?= $(CHECKS_DIR)/clock
CLOCK_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_MODES ?= func shift
CLOCK_PARASITICS ?= placement
CLOCK_SPEF ?=
CLOCK_IDEAL ?= 0
CLOCK_INPUTS = flow/clock_report.tcl $(LAYOUT_QUERIES) $(MACRO_LEFS) $(SRAM_LIBS) $(CLOCK_MODES:%=constraints/%.sdc)

clock-report: $(CLOCK_INPUTS) | $(CLOCK_DEF)
	mkdir -p $(CLOCK_DIR)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    rm -f $(CLOCK_DIR)/$$corner.$$mode.rpt; \
	    CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_SDC=constraints/$$mode.sdc CLOCK_DEF=$(CLOCK_DEF) \
	    CLOCK_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
	    CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_SPEF="$$(echo '$(CLOCK_SPEF)' | sed "s/%CORNER%/$$corner/g")" \
	    CLOCK_IDEAL=$(CLOCK_IDEAL) CLOCK_REPORT=$(CLOCK_DIR)/$$corner.$$mode.rpt \
	      $(PNR) flow/clock_report.tcl > $(CLOCK_DIR)/$$corner.$$mode.log 2>&1 || status=1; \
	    if [ ! -s $(CLOCK_DIR)/$$corner.$$mode.rpt ]; then \
	      echo "FAIL  $$corner $$mode gave no figures"; tail -5 $(CLOCK_DIR)/$$corner.$$mode.log; status=1; \
	    fi; \
	  done; \
	done; \
	printf '%-13s %-5s %-5s %5s %3s %8s %8s %7s %7s  %s\n' corner mode clock sinks mac "max ns" "min ns" skew slew result; \
	for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  cat $(CLOCK_DIR)/$$corner.$$mode.rpt 2>/dev/null || true; \
	done; done; \
	grep -h -E '^FAIL' $(CLOCK_DIR)/*.log | sort -u || true; \
	echo "latest and earliest pins of each run: $(CLOCK_DIR)/CORNER.MODE.log"; \
	exit $$status

# The clean layout's hclk row must pass and the one with a far hclk register must fail.
clock-report-selftest: $(CLOCK_INPUTS) flow/clock_faults.tcl | $(CLOCK_DEF)
	mkdir -p $(CLOCK_DIR)/selftest
	CLOCK_DEF=$(CLOCK_DEF) FAULT_DEF=$(CLOCK_DIR)/selftest/moved.def $(OPENROAD) -exit -no_splash flow/clock_faults.tcl \
	  > $(CLOCK_DIR)/selftest/faults.log 2>&1 || { tail -5 $(CLOCK_DIR)/selftest/faults.log; exit 1; }
	grep '^moved ' $(CLOCK_DIR)/selftest/faults.log
	for layout in clean moved; do \
	  def=$$([ $$layout = clean ] && echo $(CLOCK_DEF) || echo $(CLOCK_DIR)/selftest/moved.def); \
	  $(MAKE) --no-print-directory clock-report CLOCK_DEF=$$def CLOCK_CORNERS=ss_100C_1v60 CLOCK_MODES=func \
	    CLOCK_DIR=$(CLOCK_DIR)/selftest/$$layout > $(CLOCK_DIR)/selftest/$$layout.log 2>&1 || true; \
	  echo "== $$layout layout"; grep -E '^ss_100C_1v60 +func +hclk' $(CLOCK_DIR)/selftest/$$layout.log; \
	done
	grep -q -E '^ss_100C_1v60 +func +hclk .* pass$$' $(CLOCK_DIR)/selftest/clean.log
	grep -q -E '^ss_100C_1v60 +func +hclk .* FAIL' $(CLOCK_DIR)/selftest/moved.log
	grep -F "$$(sed -n 's/^moved //p' $(CLOCK_DIR)/selftest/faults.log)" $(CLOCK_DIR)/selftest/moved/ss_100C_1v60.func.log

# Manufacturability rules on a layout, to run after every ECO
COMPLIANCE_DEF ?= $(FLOW_DIR)/3_detail_place.def
COMPLIANCE_DIR ?= $(CHECKS_DIR)/compliance
COMPLIANCE_INPUTS = flow/compliance.tcl $(LAYOUT_QUERIES) $(MACRO_LEFS)

compliance: $(COMPLIANCE_INPUTS) | $(COMPLIANCE_DEF)
	mkdir -p $(COMPLIANCE_DIR)
	status=0; \
	COMPLIANCE_DEF=$(COMPLIANCE_DEF) COMPLIANCE_OFFENDERS=$(COMPLIANCE_DIR)/offenders.txt \
	  $(OPENROAD) -exit -no_splash flow/compliance.tcl > $(COMPLIANCE_DIR)/compliance.log 2>&1 || status=1; \
	$(call hide_tool_messages,$(COMPLIANCE_DIR)/compliance.log) | tee $(COMPLIANCE_DIR)/compliance.rpt; \
	grep -q '^compliance: 0 violation(s)' $(COMPLIANCE_DIR)/compliance.log || status=1; \
	exit $$status

# Layouts with one known violation each (flow/compliance_faults.tcl): two padded cells
# abutting, a signal wire on a reserved met4 track, a macro moved so that a reserved track
# passes beside its met4 pins, a trunk cell's output over its own input, a trunk run split in
# two, a signal wire at single spacing beside a trunk, a tapered trunk piece at single
# spacing beside a signal net, trunk metal read wrongly if its width after a via or its end
# extensions were lost, a via pad whose corner stands too close only diagonally, a supply
# shape beside trunk met4, a clock leaf, another trunk and a macro obstruction beside trunk
# met3, trunk metal at single spacing beside a macro pin, a signal net that carries the
# trunk rule, and a clock trunk with a long met2 run. For the spacing row the fault line
# names the trunk piece's kind and the distance and other net expected in the report. Two
# layouts must pass instead: a signal wire exactly 0.6 um from trunk met3 (exact) and trunk
# metal 0.6 um from a macro pin (pinpass). It wants a routed layout that passes the report:
# COMPLIANCE_DEF=$(FLOW_DIR)/final.def.
compliance-selftest: $(COMPLIANCE_INPUTS) flow/compliance_faults.tcl | $(COMPLIANCE_DEF)
	mkdir -p $(COMPLIANCE_DIR)/selftest
	COMPLIANCE_DEF=$(COMPLIANCE_DEF) FAULT_DIR=$(COMPLIANCE_DIR)/selftest $(OPENROAD) -exit -no_splash flow/compliance_faults.tcl \
	  > $(COMPLIANCE_DIR)/selftest/faults.log 2>&1 || { tail -5 $(COMPLIANCE_DIR)/selftest/faults.log; exit 1; }
	while read -r fault first second; do \
	  case $$fault in exact|pinpass) \
	    if ! $(MAKE) --no-print-directory compliance COMPLIANCE_DEF=$(COMPLIANCE_DIR)/selftest/$$fault.def \
	        COMPLIANCE_DIR=$(COMPLIANCE_DIR)/selftest/$$fault > $(COMPLIANCE_DIR)/selftest/$$fault.log 2>&1; then \
	      echo "$$fault layout failed the compliance report"; exit 1; \
	    fi; \
	    echo "== $$fault layout (must pass)"; \
	    grep -F '(a) trunk wire at' $(COMPLIANCE_DIR)/selftest/$$fault/compliance.rpt; \
	    continue;; \
	  esac; \
	  if $(MAKE) --no-print-directory compliance COMPLIANCE_DEF=$(COMPLIANCE_DIR)/selftest/$$fault.def \
	      COMPLIANCE_DIR=$(COMPLIANCE_DIR)/selftest/$$fault > $(COMPLIANCE_DIR)/selftest/$$fault.log 2>&1; then \
	    echo "$$fault layout passed the compliance report"; exit 1; \
	  fi; \
	  case $$fault in \
	    abut) rule='(b) clear site';; reserved) rule='(c) empty met4 tracks: signal';; \
	    pin) rule='(c) empty met4 tracks: macro pins';; trunk|over|split) rule='(a) trunk wire on';; \
	    spacing|taper|viawidth|extension|corner|supply|leaf|trunks|obstruction|macropin) rule='(a) trunk wire at';; \
	    ruled) rule='(a) nets with a trunk rule outside';; \
	  esac; \
	  echo "== $$fault layout"; \
	  grep -F "$$rule" $(COMPLIANCE_DIR)/selftest/$$fault/compliance.rpt; \
	  grep -F "$$rule" $(COMPLIANCE_DIR)/selftest/$$fault/offenders.txt | grep -F "$$first"; \
	  if [ $$fault = over ]; then grep -E "^  $$first +$$second/A .*\(own output\)$$" $(COMPLIANCE_DIR)/selftest/$$fault/compliance.rpt; fi; \
	  case $$fault in spacing|taper|viawidth|extension|corner|supply|leaf|trunks|obstruction|macropin) \
	    grep -F "  $$first " $(COMPLIANCE_DIR)/selftest/$$fault/compliance.rpt | grep -F "[$${second%%;*}]" \
	      | grep -F "$${second#*;}";; \
	  esac; \
	done < $(COMPLIANCE_DIR)/selftest/faults.txt

# ECOs on the signed-off databases
include eco/eco1/eco1.mk
include eco/eco2/eco2.mk
include eco/eco3/eco3.mk
include eco/eco4/eco4.mk
