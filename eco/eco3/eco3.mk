# Power recovery ECO 3: merged gate copies and smaller cells on the routed Release 1.8 database
# The ECO stage writes only under ECO3_DIR. The logic does not change, so the sign-off
# configuration uses ECO 1's patched RTL and bench.

ECO3_DIR ?= build/eco3
ECO3_FLOW := $(ECO3_DIR)/flow
ECO3_CHECKS ?= $(ECO3_DIR)/checks
ECO3_START := $(ECO2_FLOW)/6_final.odb
ECO3_POWER_TABLE ?= $(ECO2_SIGNOFF_OUT)/power/instances.tsv
ECO3_MEASURES ?= merge clock_cells
export ECO3_MEASURES
CELL_LIB_TYPICAL ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
ECO3_CELL_ENERGY := $(ECO3_DIR)/cell_energy.tsv

$(ECO3_CELL_ENERGY): eco/eco3/cell_energy.py $(CELL_LIB_TYPICAL)
	mkdir -p $(@D)
	python3 eco/eco3/cell_energy.py --liberty $(CELL_LIB_TYPICAL) --output $@

.PHONY: eco3 eco3-gds

eco3: $(ECO3_FLOW)/6_final.odb
$(ECO3_FLOW)/6_final.md5: eco/eco3/eco.tcl flow/clock_tree.tcl $(COMMON) $(RC_RULES_SLOW) $(RC_RULES_FAST) $(ECO3_START) \
	$(ECO3_POWER_TABLE) $(ECO3_CELL_ENERGY) FORCE ; @$(stamp)
$(ECO3_FLOW)/6_final.odb: $(ECO3_FLOW)/6_final.md5
	mkdir -p $(ECO3_FLOW)/logs
	start=$$(date +%s); \
	ECO_START=$(ECO3_START) ECO3_POWER_TABLE=$(ECO3_POWER_TABLE) ECO3_CELL_ENERGY=$(ECO3_CELL_ENERGY) FLOW_RESULTS=$(ECO3_FLOW) \
	  $(PNR) eco/eco3/eco.tcl 2>&1 | tee $(ECO3_FLOW)/logs/6_eco3.log; \
	status=$${PIPESTATUS[0]}; \
	echo "6_eco3 $$(( $$(date +%s) - start )) s" >> $(ECO3_FLOW)/logs/stage_times.log; \
	test $$status -eq 0 && test -s $@

# The netlist gets no rule of its own, as in ECO 2.
$(ECO3_FLOW)/final.def: $(ECO3_FLOW)/6_final.odb ;

eco3-gds: $(ECO3_FLOW)/final.gds
$(ECO3_FLOW)/final.gds: $(ECO3_FLOW)/final.def flow/gds_merge.py $(LAYER_TECH) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	$(CELL_GDS) $(SRAM_GDS)
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $< --top $(RTL_TOP) --tech $(LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) --output $@ \
	  > $(ECO3_FLOW)/logs/gds.log 2>&1 || { tail -20 $(ECO3_FLOW)/logs/gds.log; exit 1; }
	grep -E '^(cells merged|pin shapes|via cuts|wrote)' $(ECO3_FLOW)/logs/gds.log

# Power breakdown of a signed-off database: the clock networks by element, the clock gates
# with their copies and the data cells against setup slack
BREAKDOWN_SIGNOFF ?= $(ECO2_SIGNOFF_OUT)
BREAKDOWN_DB ?= $(ECO2_FLOW)/6_final.odb
BREAKDOWN_DIR ?= $(ECO3_DIR)/breakdown
BREAKDOWN_SLOW := ss_100C_1v60
BREAKDOWN_TYPICAL := tt_025C_1v80
BREAKDOWN_SDC := constraints/func.sdc

# The database and the sign-off run are read as they stand, so they are no prerequisites: as
# such, the layout's own rules would rebuild the chain of stages behind the database.
BREAKDOWN_INPUTS = $(BREAKDOWN_DB) $(dir $(BREAKDOWN_DB))final.def $(SRAM_LIBS) $(BREAKDOWN_SIGNOFF)/report.json \
	$(BREAKDOWN_SIGNOFF)/power/instances.tsv $(BREAKDOWN_SIGNOFF)/activity/activity.tcl \
	$(BREAKDOWN_SIGNOFF)/parasitics/$(BREAKDOWN_SLOW).spef $(BREAKDOWN_SIGNOFF)/parasitics/$(BREAKDOWN_TYPICAL).spef

.PHONY: eco3-breakdown
eco3-breakdown: $(BREAKDOWN_DIR)/breakdown.rst
	@cat $<

$(BREAKDOWN_DIR)/inputs.md5: eco/eco3/breakdown.tcl eco/eco3/breakdown.py flow/queries.tcl $(BREAKDOWN_SDC) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) $(BREAKDOWN_INPUTS) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One corner a session
$(BREAKDOWN_DIR)/%.tsv: $(BREAKDOWN_DIR)/inputs.md5
	BREAKDOWN_CORNER=$* BREAKDOWN_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(SRAM_LIBS)" \
	BREAKDOWN_DB=$(BREAKDOWN_DB) BREAKDOWN_SPEF=$(BREAKDOWN_SIGNOFF)/parasitics/$*.spef \
	BREAKDOWN_SDC=$(BREAKDOWN_SDC) BREAKDOWN_TSV=$@ \
	  $(PNR) eco/eco3/breakdown.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	@tail -1 $(@D)/$*.log

$(BREAKDOWN_DIR)/breakdown.rst: $(BREAKDOWN_DIR)/$(BREAKDOWN_SLOW).tsv $(BREAKDOWN_DIR)/$(BREAKDOWN_TYPICAL).tsv
	python3 eco/eco3/breakdown.py --signoff $(BREAKDOWN_SIGNOFF) --database $(BREAKDOWN_DB) \
	  --slow $(BREAKDOWN_DIR)/$(BREAKDOWN_SLOW).tsv --typical $(BREAKDOWN_DIR)/$(BREAKDOWN_TYPICAL).tsv --output $@

# Sign-off of the ECO 3 database
# The sign-off command runs with the ECO 3 configuration, and the project's checks run on the
# ECO 3 database as on the others.
ECO3_SIGNOFF_CONFIG ?= signoff/canceller_eco3.toml
ECO3_SIGNOFF_OUT ?= build/signoff/canceller_eco3

.PHONY: eco3-signoff eco3-checks eco3-route-overflow eco3-equiv eco3-equiv-selftest eco3-figures

eco3-signoff:
	$(MAKE) --no-print-directory eco1-source
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory eco3 eco3-gds
	status=0; \
	$(SIGNOFF) run $(ECO3_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO3_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco3-checks || status=1; \
	echo "make eco3-signoff: exit $$status"; \
	exit $$status

eco3-checks:
	status=0; \
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO3_FLOW)/final.def CLOCK_PARASITICS=spef \
	  CLOCK_SPEF=$(ECO3_SIGNOFF_OUT)/parasitics/%CORNER%.spef CLOCK_DIR=$(ECO3_CHECKS)/clock || status=1; \
	$(MAKE) --no-print-directory eco3-tree-slew || status=1; \
	$(MAKE) --no-print-directory eco3-route-overflow || status=1; \
	$(MAKE) --no-print-directory compliance COMPLIANCE_DEF=$(ECO3_FLOW)/final.def \
	  COMPLIANCE_DIR=$(ECO3_CHECKS)/compliance || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO3_FLOW)/final.v \
	  SCAN_REPORT=$(ECO1_FLOW)/reports/3_scan_stitch.chains.rpt SCAN_DIR=$(ECO3_CHECKS)/scan || status=1; \
	$(MAKE) --no-print-directory four-state DESIGN_JSON=$(ECO1_DESIGN) \
	  FOUR_STATE_NETLISTS="$(ECO3_FLOW)/final.v" FOUR_STATE_DIR=$(ECO3_CHECKS)/four_state || status=1; \
	$(MAKE) --no-print-directory eco3-equiv || status=1; \
	$(MAKE) --no-print-directory eco3-figures || status=1; \
	$(MAKE) --no-print-directory eco3-breakdown BREAKDOWN_SIGNOFF=$(ECO3_SIGNOFF_OUT) BREAKDOWN_DB=$(ECO3_FLOW)/6_final.odb \
	  BREAKDOWN_DIR=$(ECO3_CHECKS)/breakdown > /dev/null || status=1; \
	exit $$status

# Slew at every pin of both clock trees, at every corner and mode, with sign-off's parasitics
ECO3_SLEW_SPEF ?= $(ECO3_SIGNOFF_OUT)/parasitics/%CORNER%.spef
ECO3_SLEW_DIR ?= $(ECO3_CHECKS)/tree_slew
ECO3_SLEW_DEF ?= $(ECO3_FLOW)/final.def
.PHONY: eco3-tree-slew
eco3-tree-slew: eco/eco3/tree_slew.tcl $(LAYOUT_QUERIES) $(MACRO_LEFS) $(SRAM_LIBS)
	test -s $(ECO3_SLEW_DEF) || { echo "FAIL  no layout $(ECO3_SLEW_DEF)"; exit 1; }
	mkdir -p $(ECO3_SLEW_DIR)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    rm -f $(ECO3_SLEW_DIR)/$$corner.$$mode.rpt; \
	    SLEW_CORNER=$$corner SLEW_MODE=$$mode SLEW_SDC=constraints/$$mode.sdc SLEW_DEF=$(ECO3_SLEW_DEF) \
	    SLEW_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
	    SLEW_SPEF="$$(echo '$(ECO3_SLEW_SPEF)' | sed "s/%CORNER%/$$corner/g")" SLEW_REPORT=$(ECO3_SLEW_DIR)/$$corner.$$mode.rpt \
	      $(PNR) eco/eco3/tree_slew.tcl > $(ECO3_SLEW_DIR)/$$corner.$$mode.log 2>&1 || status=1; \
	    if [ -s $(ECO3_SLEW_DIR)/$$corner.$$mode.rpt ]; then cat $(ECO3_SLEW_DIR)/$$corner.$$mode.rpt; \
	    else echo "FAIL  $$corner $$mode gave no figures"; tail -5 $(ECO3_SLEW_DIR)/$$corner.$$mode.log; status=1; fi; \
	  done; \
	done; \
	grep -h '^  over:' $(ECO3_SLEW_DIR)/*.log | sort -u | head -20 || true; \
	exit $$status

# The check must fail where the first tap drives its net from a clkbuf_1
.PHONY: eco3-tree-slew-selftest
eco3-tree-slew-selftest: eco/eco3/tree_slew.tcl
	mkdir -p $(ECO3_SLEW_DIR)-selftest
	sed 's/- clk_tap_0 sky130_fd_sc_hd__clkbuf_16 /- clk_tap_0 sky130_fd_sc_hd__clkbuf_1 /' $(ECO3_SLEW_DEF) \
	  > $(ECO3_SLEW_DIR)-selftest/final.def
	if cmp -s $(ECO3_SLEW_DEF) $(ECO3_SLEW_DIR)-selftest/final.def; then echo "FAIL  no tap was changed"; exit 1; fi
	if $(MAKE) --no-print-directory eco3-tree-slew ECO3_SLEW_DEF=$(ECO3_SLEW_DIR)-selftest/final.def CLOCK_CORNERS=tt_025C_1v80 \
	    CLOCK_MODES=func ECO3_SLEW_DIR=$(ECO3_SLEW_DIR)-selftest/out > $(ECO3_SLEW_DIR)-selftest/make.log 2>&1; then \
	  echo "FAIL  the slew check passed a clkbuf_1 at the first tap"; exit 1; \
	fi
	grep -q '^tt_025C_1v80  func  clk .* FAIL [0-9]* pins over$$' $(ECO3_SLEW_DIR)-selftest/make.log || \
	  { echo "FAIL  the slew check failed without naming the pins"; exit 1; }
	echo "pass  the slew check failed on the clkbuf_1 at the first tap"

# The ECO's incremental global routes against the plan's zero, one line a route
eco3-route-overflow: | $(ECO3_FLOW)/6_final.odb
	@awk '/^global route overflow/ { print } /no figure printed/ { bad = 1 } \
	  /^global route overflow:/ { seen++; if ($$4 + 0 > $$7 + 0) bad = 1 } \
	  END { if (seen < 1) print "FAIL  no overflow figure of the ECO route in " FILENAME; exit (seen < 1 || bad) }' \
	  $(ECO3_FLOW)/reports/5_global_route.overflow.rpt

# The ECO 3 netlist against Release 1.8's, registers paired by name and every clock gate
# taken as the load enable of its registers, with scan free, as the flow's second step
eco3-equiv: | $(ECO2_FLOW)/final.v $(ECO3_FLOW)/final.v
	mkdir -p $(ECO3_DIR)/equiv
	status=0; \
	$(MAKE) --no-print-directory equiv DESIGN_JSON=$(ECO1_DESIGN) SYN_DIR=$(ECO1_SYN) EQUIV_GOLDEN_NETLIST=$(ECO2_FLOW)/final.v \
	  EQUIV_NETLIST=$(ECO3_FLOW)/final.v EQUIV_DIR=$(ECO3_DIR)/equiv > $(ECO3_DIR)/equiv/make.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL) ' $(ECO3_DIR)/equiv/make.log || echo "FAIL  no equivalence summary in $(ECO3_DIR)/equiv/make.log"; \
	grep -q -E '^pass  equivalence of $(ECO3_FLOW)/final.v with $(ECO2_FLOW)/final.v .*: ([1-9][0-9]*) of \1 compare points proved .*, registers paired by name, .*, result: proved$$' \
	  $(ECO3_DIR)/equiv/make.log || status=1; \
	exit $$status

# A bad ECO 3 netlist, in which the first copied clock gate takes its enable from another gate's
# enable net, must be found to differ
ECO3_EQUIV_SELFTEST_DIR ?= $(ECO3_DIR)/equiv-selftest
eco3-equiv-selftest: | $(ECO2_FLOW)/final.v $(ECO3_FLOW)/final.v
	mkdir -p $(ECO3_EQUIV_SELFTEST_DIR)
	python3 tools/equiv_job.py move-gate --netlist $(ECO3_FLOW)/final.v --top $(RTL_TOP) \
	  --output $(ECO3_EQUIV_SELFTEST_DIR)/moved.v
	status=0; \
	$(MAKE) --no-print-directory equiv DESIGN_JSON=$(ECO1_DESIGN) SYN_DIR=$(ECO1_SYN) EQUIV_GOLDEN_NETLIST=$(ECO2_FLOW)/final.v \
	  EQUIV_NETLIST=$(ECO3_EQUIV_SELFTEST_DIR)/moved.v EQUIV_DIR=$(ECO3_EQUIV_SELFTEST_DIR)/moved \
	  > $(ECO3_EQUIV_SELFTEST_DIR)/make.log 2>&1 && status=1; \
	if [ $$status -eq 1 ]; then echo "FAIL  the moved netlist passed the proof"; \
	elif grep -q -E '^FAIL  equivalence of .* result: differs$$' $(ECO3_EQUIV_SELFTEST_DIR)/make.log; then \
	  echo "pass  the moved netlist differs"; \
	else echo "FAIL  the moved netlist was not found to differ"; status=1; fi; \
	exit $$status

# Power, timing, clock and drop figures of the Release 1.8 and ECO 3 sign-off runs
eco3-figures:
	mkdir -p $(ECO3_CHECKS)
	python3 eco/eco3/figures.py --before $(ECO2_SIGNOFF_OUT) --after $(ECO3_SIGNOFF_OUT) > $(ECO3_CHECKS)/figures.txt; \
	  status=$$?; cat $(ECO3_CHECKS)/figures.txt; exit $$status

# Views of ECO 3 against Release 1.8's
# The ECO routes signal nets again, and the abstract keeps the block's own met4 shapes that
# reach into a reserved track's clearance, so its obstructions may differ. Its pins, size and
# the pin list must not, and the timing views are compared arc by arc.
ECO3_BASE_VIEWS ?= build/views-1.8
lef_without_obstructions = sed '/^  OBS$$/,/^  END$$/d' $(1)
lef_obstructions = sed -n '/^  OBS$$/,/^  END$$/p' $(1)
.PHONY: eco3-views-compare
eco3-views-compare:
	status=0; \
	if cmp -s $(ECO3_BASE_VIEWS)/$(RTL_TOP).pins.txt $(VIEWS_DIR)/$(RTL_TOP).pins.txt; then \
	  echo "pass  $(VIEWS_DIR)/$(RTL_TOP).pins.txt is $(ECO3_BASE_VIEWS)/$(RTL_TOP).pins.txt"; \
	else echo "FAIL  $(VIEWS_DIR)/$(RTL_TOP).pins.txt differs from $(ECO3_BASE_VIEWS)/$(RTL_TOP).pins.txt, or one is missing"; status=1; fi; \
	test -s $(ECO3_BASE_VIEWS)/$(RTL_TOP).lef && test -s $(VIEWS_DIR)/$(RTL_TOP).lef || { echo "FAIL  an abstract is missing"; exit 1; }; \
	if cmp -s <($(call lef_without_obstructions,$(ECO3_BASE_VIEWS)/$(RTL_TOP).lef)) \
	    <($(call lef_without_obstructions,$(VIEWS_DIR)/$(RTL_TOP).lef)); then \
	  echo "pass  $(VIEWS_DIR)/$(RTL_TOP).lef has the size, pins and layers of $(ECO3_BASE_VIEWS)/$(RTL_TOP).lef"; \
	else echo "FAIL  $(VIEWS_DIR)/$(RTL_TOP).lef differs from $(ECO3_BASE_VIEWS)/$(RTL_TOP).lef outside its obstructions"; status=1; fi; \
	gone=$$(diff <($(call lef_obstructions,$(ECO3_BASE_VIEWS)/$(RTL_TOP).lef)) <($(call lef_obstructions,$(VIEWS_DIR)/$(RTL_TOP).lef)) | grep -c '^<' || true); \
	new=$$(diff <($(call lef_obstructions,$(ECO3_BASE_VIEWS)/$(RTL_TOP).lef)) <($(call lef_obstructions,$(VIEWS_DIR)/$(RTL_TOP).lef)) | grep -c '^>' || true); \
	echo "      obstructions: $$gone rectangles of $(ECO3_BASE_VIEWS)/$(RTL_TOP).lef gone, $$new new"; \
	python3 eco/eco3/liberty_diff.py --before $(ECO3_BASE_VIEWS) --after $(VIEWS_DIR) --top $(RTL_TOP) \
	  --corners $(VIEWS_CORNERS) || status=1; \
	exit $$status

# Pictures of the ECO 3 layout: the whole block, and the cells that the ECO resized or added
.PHONY: eco3-picture
ECO3_PICTURES := $(ECO3_DIR)/layout.png $(ECO3_DIR)/eco3_cells.png
eco3-picture: $(ECO3_PICTURES)
$(ECO3_DIR)/layout.png: $(ECO3_FLOW)/final.def flow/picture.tcl $(LAYOUT_QUERIES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO3_FLOW)/final.def PICTURE=$@ PICTURE_WIDTH=480 \
	  $(OPENROAD) -exit flow/picture.tcl > $(ECO3_FLOW)/logs/picture.log 2>&1 || { tail $(ECO3_FLOW)/logs/picture.log; exit 1; }
$(ECO3_DIR)/eco3_cells.png: $(ECO3_FLOW)/final.def eco/eco1/picture.tcl $(LAYOUT_QUERIES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO3_FLOW)/final.def PICTURE_CELLS=$(ECO3_FLOW)/reports/eco3.cells.txt \
	  PICTURE=$@ PICTURE_WIDTH=640 $(OPENROAD) -exit eco/eco1/picture.tcl > $(ECO3_FLOW)/logs/eco3_picture.log 2>&1 \
	  || { tail $(ECO3_FLOW)/logs/eco3_picture.log; exit 1; }
	grep '^ECO cells' $(ECO3_FLOW)/logs/eco3_picture.log
