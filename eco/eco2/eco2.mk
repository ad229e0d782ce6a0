# Metal-only ECO 2: the clock channel's rows fed from met5, the halo strap cut at its last row
# The ECO stage runs on the routed Release 1.7 database and writes only under ECO2_DIR. No
# logic changes, so the sign-off configuration uses ECO 1's patched RTL and bench.

ECO2_DIR ?= build/eco2
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_CHECKS ?= $(ECO2_DIR)/checks
ECO2_START := $(ECO1_FLOW)/6_final.odb

.PHONY: eco2 eco2-gds eco2-start-straps

eco2: $(ECO2_FLOW)/6_final.odb
$(ECO2_FLOW)/6_final.md5: eco/eco2/eco.tcl eco/eco2/strap_check.tcl $(COMMON) $(METAL_ONLY_ROUTE_HOOK) \
	$(RC_RULES_SLOW) $(RC_RULES_FAST) $(ECO2_START) FORCE ; @$(stamp)
$(ECO2_FLOW)/6_final.odb: $(ECO2_FLOW)/6_final.md5
	mkdir -p $(ECO2_FLOW)/logs
	start=$$(date +%s); \
	ECO_START=$(ECO2_START) FLOW_RESULTS=$(ECO2_FLOW) \
	  $(PNR) eco/eco2/eco.tcl 2>&1 | tee $(ECO2_FLOW)/logs/6_eco2.log; \
	status=$${PIPESTATUS[0]}; \
	echo "6_eco2 $$(( $$(date +%s) - start )) s" >> $(ECO2_FLOW)/logs/stage_times.log; \
	test $$status -eq 0 && test -s $@

# The netlist gets no rule of its own: a check that names it with another design description
# would otherwise trace it back to the synthesis of that description.
$(ECO2_FLOW)/final.def: $(ECO2_FLOW)/6_final.odb ;

# The strap check's stop on the Release 1.7 database, kept for the run record
eco2-start-straps: | $(ECO2_FLOW)/6_final.odb
	@cat $(ECO2_FLOW)/reports/eco2.start_straps.rpt
	@grep -E '^strap check on the start database' $(ECO2_FLOW)/reports/eco2.rpt

eco2-gds: $(ECO2_FLOW)/final.gds
$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/final.def flow/gds_merge.py $(LAYER_TECH) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	$(CELL_GDS) $(SRAM_GDS)
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $< --top $(RTL_TOP) --tech $(LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) --output $@ \
	  > $(ECO2_FLOW)/logs/gds.log 2>&1 || { tail -20 $(ECO2_FLOW)/logs/gds.log; exit 1; }
	grep -E '^(cells merged|pin shapes|via cuts|wrote)' $(ECO2_FLOW)/logs/gds.log

# Sign-off of the ECO 2 database
# The sign-off command runs with the ECO 2 configuration, and the project's checks run on the
# ECO 2 database as on the others.
ECO2_SIGNOFF_CONFIG ?= signoff/canceller_eco2.toml
ECO2_SIGNOFF_OUT ?= build/signoff/canceller_eco2

.PHONY: eco2-signoff eco2-checks eco2-route-overflow eco2-netlist eco2-layers eco2-layers-selftest eco2-track-count \
	eco2-figures

eco2-signoff:
	$(MAKE) --no-print-directory eco1-source
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory eco2 eco2-gds
	status=0; \
	$(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO2_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	echo "make eco2-signoff: exit $$status"; \
	exit $$status

eco2-checks:
	status=0; \
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO2_FLOW)/final.def CLOCK_PARASITICS=spef \
	  CLOCK_SPEF=$(ECO2_SIGNOFF_OUT)/parasitics/%CORNER%.spef CLOCK_DIR=$(ECO2_CHECKS)/clock || status=1; \
	$(MAKE) --no-print-directory eco2-route-overflow || status=1; \
	$(MAKE) --no-print-directory compliance COMPLIANCE_DEF=$(ECO2_FLOW)/final.def \
	  COMPLIANCE_DIR=$(ECO2_CHECKS)/compliance || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO2_FLOW)/final.v \
	  SCAN_REPORT=$(ECO1_FLOW)/reports/3_scan_stitch.chains.rpt SCAN_DIR=$(ECO2_CHECKS)/scan || status=1; \
	$(MAKE) --no-print-directory four-state DESIGN_JSON=$(ECO1_DESIGN) \
	  FOUR_STATE_NETLISTS="$(ECO2_FLOW)/final.v" FOUR_STATE_DIR=$(ECO2_CHECKS)/four_state || status=1; \
	$(MAKE) --no-print-directory eco2-netlist || status=1; \
	$(MAKE) --no-print-directory eco2-layers || status=1; \
	$(MAKE) --no-print-directory eco2-track-count || status=1; \
	$(MAKE) --no-print-directory eco2-figures || status=1; \
	exit $$status

# The ECO's incremental global route against the plan's zero
eco2-route-overflow: | $(ECO2_FLOW)/6_final.odb
	@awk '/^global route overflow/ { print } /no figure printed/ { bad = 1 } \
	  /^global route overflow:/ { seen++; if ($$4 + 0 > $$7 + 0) bad = 1 } \
	  END { if (seen < 1) print "FAIL  no overflow figure of the ECO route in " FILENAME; exit (seen < 1 || bad) }' \
	  $(ECO2_FLOW)/reports/5_global_route.overflow.rpt

# A metal-only ECO changes no cell or connection, so its netlist is the Release 1.7 netlist
# byte for byte.
eco2-netlist: | $(ECO2_FLOW)/final.v $(ECO1_FLOW)/final.v
	@if cmp -s $(ECO1_FLOW)/final.v $(ECO2_FLOW)/final.v; then \
	  echo "pass  $(ECO2_FLOW)/final.v is $(ECO1_FLOW)/final.v byte for byte ($$(wc -l < $(ECO2_FLOW)/final.v) lines)"; \
	else \
	  echo "FAIL  $(ECO2_FLOW)/final.v differs from $(ECO1_FLOW)/final.v:"; \
	  diff $(ECO1_FLOW)/final.v $(ECO2_FLOW)/final.v | head -20; exit 1; \
	fi

# Mask layers against Release 1.7's GDS: met5 must keep every shape, and the rest are listed
ECO2_SAME_LAYERS ?= met5
eco2-layers: | $(ECO2_FLOW)/final.gds $(ECO1_FLOW)/final.gds
	mkdir -p $(ECO2_CHECKS)
	$(KLAYOUT_PYTHON) eco/eco2/layer_diff.py --before $(ECO1_FLOW)/final.gds --after $(ECO2_FLOW)/final.gds --top $(RTL_TOP) \
	  --same $(ECO2_SAME_LAYERS) > $(ECO2_CHECKS)/layers.txt 2>&1; status=$$?; cat $(ECO2_CHECKS)/layers.txt; exit $$status

# The layer check must fail where the ECO changed metal
eco2-layers-selftest: | $(ECO2_FLOW)/final.gds $(ECO1_FLOW)/final.gds
	mkdir -p $(ECO2_CHECKS)
	if $(KLAYOUT_PYTHON) eco/eco2/layer_diff.py --before $(ECO1_FLOW)/final.gds --after $(ECO2_FLOW)/final.gds \
	  --top $(RTL_TOP) --layers via4 --same via4 > $(ECO2_CHECKS)/layers_selftest.txt 2>&1; then \
	  cat $(ECO2_CHECKS)/layers_selftest.txt; echo "FAIL  the layer check passed via4, which the ECO changed"; exit 1; \
	fi; \
	grep -q '^FAIL  layer(s) via4$$' $(ECO2_CHECKS)/layers_selftest.txt || { cat $(ECO2_CHECKS)/layers_selftest.txt; exit 1; }; \
	echo "pass  the layer check failed on via4, which the ECO changed"

# Router tracks at lane 2's north-east corner on the Release 1.7 and ECO 2 databases
ECO2_TRACKS := $(ECO2_FLOW)/reports/track_count.start.rpt $(ECO2_FLOW)/reports/track_count.final.rpt
eco2-track-count: $(ECO2_TRACKS)
	diff $(ECO2_TRACKS) || true
$(ECO2_FLOW)/reports/track_count.start.rpt: $(ECO2_START) flow/track_count.tcl flow/gcells.tcl $(LAYOUT_QUERIES)
	TRACK_DB=$(ECO2_START) TRACK_TREE_DEF=$(FLOW_DIR)/4_cts.def TRACK_REPORT=$@ \
	  $(PNR) flow/track_count.tcl > $(ECO2_FLOW)/logs/track_count.start.log 2>&1 || { tail -5 $(ECO2_FLOW)/logs/track_count.start.log; exit 1; }
$(ECO2_FLOW)/reports/track_count.final.rpt: $(ECO2_FLOW)/6_final.odb flow/track_count.tcl flow/gcells.tcl $(LAYOUT_QUERIES)
	TRACK_DB=$(ECO2_FLOW)/6_final.odb TRACK_TREE_DEF=$(FLOW_DIR)/4_cts.def TRACK_REPORT=$@ \
	  $(PNR) flow/track_count.tcl > $(ECO2_FLOW)/logs/track_count.final.log 2>&1 || { tail -5 $(ECO2_FLOW)/logs/track_count.final.log; exit 1; }

# Grid figures before and after, from the sign-off runs of Release 1.7 and ECO 2
eco2-figures:
	mkdir -p $(ECO2_CHECKS)
	python3 eco/eco2/grid_figures.py --before $(ECO1_SIGNOFF_OUT) --after $(ECO2_SIGNOFF_OUT) > $(ECO2_CHECKS)/figures.txt; \
	  status=$$?; cat $(ECO2_CHECKS)/figures.txt; exit $$status

# The views of ECO 2 against Release 1.7's: a change inside the block keeps its abstract and
# pin list
ECO2_BASE_VIEWS ?= build/views-1.7
.PHONY: eco2-views-compare
eco2-views-compare:
	status=0; \
	for file in $(RTL_TOP).lef $(RTL_TOP).pins.txt; do \
	  if cmp -s $(ECO2_BASE_VIEWS)/$$file $(VIEWS_DIR)/$$file; then echo "pass  $(VIEWS_DIR)/$$file is $(ECO2_BASE_VIEWS)/$$file"; \
	  else echo "FAIL  $(VIEWS_DIR)/$$file differs from $(ECO2_BASE_VIEWS)/$$file, or one is missing"; status=1; fi; \
	done; \
	exit $$status

# Pictures of the ECO 2 layout: the whole block, and the foot of the clock channel before and
# after, for doc/
.PHONY: eco2-picture
ECO2_CHANNEL_AREA ?= 918 36 938 56
eco2-picture: $(ECO2_DIR)/layout.png $(ECO2_DIR)/channel_1_7.png $(ECO2_DIR)/channel_1_8.png
$(ECO2_DIR)/layout.png: $(ECO2_FLOW)/final.def flow/picture.tcl $(LAYOUT_QUERIES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_FLOW)/final.def PICTURE=$@ PICTURE_WIDTH=480 \
	  $(OPENROAD) -exit flow/picture.tcl > $(ECO2_FLOW)/logs/picture.log 2>&1 || { tail $(ECO2_FLOW)/logs/picture.log; exit 1; }
$(ECO2_DIR)/channel_1_7.png: $(ECO1_FLOW)/final.def eco/eco2/picture.tcl $(LAYOUT_QUERIES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=320 PICTURE_AREA='$(ECO2_CHANNEL_AREA)' \
	  $(OPENROAD) -exit eco/eco2/picture.tcl > $(ECO2_FLOW)/logs/channel_1_7.log 2>&1 || { tail $(ECO2_FLOW)/logs/channel_1_7.log; exit 1; }
$(ECO2_DIR)/channel_1_8.png: $(ECO2_FLOW)/final.def eco/eco2/picture.tcl $(LAYOUT_QUERIES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=320 PICTURE_AREA='$(ECO2_CHANNEL_AREA)' \
	  $(OPENROAD) -exit eco/eco2/picture.tcl > $(ECO2_FLOW)/logs/channel_1_8.log 2>&1 || { tail $(ECO2_FLOW)/logs/channel_1_8.log; exit 1; }
