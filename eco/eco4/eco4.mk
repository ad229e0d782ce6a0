# Functional ECO 4: a sample's coefficient reads also run when the sample two before took ENABLE
# The frozen sources and ECO 1's patches stay as they are. The copy patched by both ECOs, its
# synthesis, the ECO stage on the signed-off Release 1.9 database and the checks of the ECO
# database all live under ECO4_DIR.

ECO4_DIR ?= build/eco4
ECO4_SRC := $(ECO4_DIR)/src
ECO4_PATCHES := $(sort $(wildcard eco/eco4/*.patch))
ECO4_DESIGN := eco/eco4/design.json

.PHONY: eco4-source eco4-synth

# Copy of the RTL, model, testbench and cases with ECO 1's patches and then ECO 4's, each set
# in name order; the model then writes the copy's cases.
eco4-source: $(ECO4_SRC)/patched.md5
$(ECO4_SRC)/patched.md5: $(ECO1_PATCHES) $(ECO4_PATCHES) $(ECO1_FROZEN)
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r rtl tb model tests $(ECO4_SRC)/
	find $(ECO4_SRC) -name '__pycache__' -prune -exec rm -rf {} +
	for patch in $(ECO1_PATCHES) $(ECO4_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO4_SRC) < $$patch || exit 1; \
	done
	python3 $(ECO4_SRC)/model/generate_cases.py > $(ECO4_SRC)/cases.log
	cat $(ECO1_PATCHES) $(ECO4_PATCHES) | md5sum > $@

# Synthesis of the patched RTL with the project's synthesis script
ECO4_SYN := $(ECO4_DIR)/syn
ECO4_NETLIST := $(ECO4_SYN)/canceller.synth.v

# The synthesis rule names the netlist that it writes, so the run below names this netlist on its
# command line and leaves this rule out. Otherwise it would take this rule's recipe and call
# itself, or build the netlist that the environment names.
eco4-synth: $(ECO4_NETLIST)
ifneq ($(SYN_DIR),$(ECO4_SYN))
$(ECO4_NETLIST): $(ECO4_SRC)/patched.md5 $(ECO4_DESIGN)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO4_DESIGN) SYN_DIR=$(ECO4_SYN) SYNTH_NETLIST=$(ECO4_NETLIST)
endif

# ECO stage on the routed Release 1.9 database
# The stage reads the signed-off ECO 3 database, which it never writes, and its scan chain
# table is ECO 1's, since ECO 2 and ECO 3 kept every chain.
ECO4_FLOW := $(ECO4_DIR)/flow
ECO4_CHECKS ?= $(ECO4_DIR)/checks
ECO4_START := $(ECO3_FLOW)/6_final.odb
ECO4_CHAINS_START := $(ECO1_FLOW)/reports/3_scan_stitch.chains.rpt

.PHONY: eco4 eco4-gds

eco4: $(ECO4_FLOW)/6_final.odb
$(ECO4_FLOW)/6_final.md5: eco/eco4/eco.tcl $(COMMON) $(RC_RULES_SLOW) $(RC_RULES_FAST) $(ECO4_START) $(ECO4_CHAINS_START) \
	FORCE ; @$(stamp)
$(ECO4_FLOW)/6_final.odb: $(ECO4_FLOW)/6_final.md5
	mkdir -p $(ECO4_FLOW)/logs
	start=$$(date +%s); \
	ECO_START=$(ECO4_START) ECO_CHAINS_START=$(ECO4_CHAINS_START) FLOW_RESULTS=$(ECO4_FLOW) \
	  $(PNR) eco/eco4/eco.tcl 2>&1 | tee $(ECO4_FLOW)/logs/6_eco4.log; \
	status=$${PIPESTATUS[0]}; \
	echo "6_eco4 $$(( $$(date +%s) - start )) s" >> $(ECO4_FLOW)/logs/stage_times.log; \
	test $$status -eq 0 && test -s $@

# The netlist gets no rule of its own, as in ECO 2 and ECO 3.
$(ECO4_FLOW)/final.def: $(ECO4_FLOW)/6_final.odb ;

eco4-gds: $(ECO4_FLOW)/final.gds
$(ECO4_FLOW)/final.gds: $(ECO4_FLOW)/final.def flow/gds_merge.py $(LAYER_TECH) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	$(CELL_GDS) $(SRAM_GDS)
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $< --top $(RTL_TOP) --tech $(LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) --output $@ \
	  > $(ECO4_FLOW)/logs/gds.log 2>&1 || { tail -20 $(ECO4_FLOW)/logs/gds.log; exit 1; }
	grep -E '^(cells merged|pin shapes|via cuts|wrote)' $(ECO4_FLOW)/logs/gds.log

# Sign-off of the ECO 4 database
# The sign-off command runs with the ECO 4 configuration, and the project's checks run on the
# ECO 4 database as on the others.
ECO4_SIGNOFF_CONFIG ?= signoff/canceller_eco4.toml
ECO4_SIGNOFF_OUT ?= build/signoff/canceller_eco4

.PHONY: eco4-signoff eco4-checks eco4-route-overflow eco4-equiv-chain eco4-equiv-synth eco4-equiv-final

eco4-signoff:
	$(MAKE) --no-print-directory eco4-source
	$(MAKE) --no-print-directory eco4-synth
	$(MAKE) --no-print-directory eco4 eco4-gds
	status=0; \
	$(SIGNOFF) run $(ECO4_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO4_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco4-checks || status=1; \
	echo "make eco4-signoff: exit $$status"; \
	exit $$status

eco4-checks:
	status=0; \
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO4_FLOW)/final.def CLOCK_PARASITICS=spef \
	  CLOCK_SPEF=$(ECO4_SIGNOFF_OUT)/parasitics/%CORNER%.spef CLOCK_DIR=$(ECO4_CHECKS)/clock || status=1; \
	$(MAKE) --no-print-directory eco3-tree-slew ECO3_SLEW_DEF=$(ECO4_FLOW)/final.def \
	  ECO3_SLEW_SPEF=$(ECO4_SIGNOFF_OUT)/parasitics/%CORNER%.spef ECO3_SLEW_DIR=$(ECO4_CHECKS)/tree_slew || status=1; \
	$(MAKE) --no-print-directory eco4-route-overflow || status=1; \
	$(MAKE) --no-print-directory compliance COMPLIANCE_DEF=$(ECO4_FLOW)/final.def \
	  COMPLIANCE_DIR=$(ECO4_CHECKS)/compliance || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO4_FLOW)/final.v SCAN_DIR=$(ECO4_CHECKS)/scan || status=1; \
	$(MAKE) --no-print-directory four-state DESIGN_JSON=$(ECO4_DESIGN) \
	  FOUR_STATE_NETLISTS="$(ECO4_NETLIST) $(ECO4_FLOW)/final.v" FOUR_STATE_DIR=$(ECO4_CHECKS)/four_state || status=1; \
	$(MAKE) --no-print-directory eco4-equiv-chain || status=1; \
	exit $$status

# The ECO's incremental global route against the plan's zero
eco4-route-overflow: | $(ECO4_FLOW)/6_final.odb
	@awk '/^global route overflow/ { print } /no figure printed/ { bad = 1 } \
	  /^global route overflow:/ { seen++; if ($$4 + 0 > $$7 + 0) bad = 1 } \
	  END { if (seen < 1) print "FAIL  no overflow figure of the ECO route in " FILENAME; exit (seen < 1 || bad) }' \
	  $(ECO4_FLOW)/reports/5_global_route.overflow.rpt

# Proof of the ECO netlist against the patched RTL, in two steps
# The synthesized netlist of the copy patched by ECO 1 and ECO 4 is proved against that copy's
# RTL, and the ECO's final netlist against it with registers paired by name, clock gates as
# enables and scan_en at 0, since the synthesized netlist has no scan.
eco4-equiv-chain:
	status=0; \
	$(MAKE) --no-print-directory eco4-equiv-synth || status=1; \
	$(MAKE) --no-print-directory eco4-equiv-final || status=1; \
	exit $$status

eco4-equiv-synth: | $(ECO4_NETLIST)
	mkdir -p $(ECO4_DIR)/equiv-synth
	status=0; \
	$(MAKE) --no-print-directory equiv DESIGN_JSON=$(ECO4_DESIGN) SYN_DIR=$(ECO4_SYN) EQUIV_NETLIST=$(ECO4_NETLIST) \
	  EQUIV_DIR=$(ECO4_DIR)/equiv-synth > $(ECO4_DIR)/equiv-synth/make.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL) ' $(ECO4_DIR)/equiv-synth/make.log || echo "FAIL  no equivalence summary in $(ECO4_DIR)/equiv-synth/make.log"; \
	grep -q -E '^pass  equivalence of $(ECO4_NETLIST) with the RTL .*: ([1-9][0-9]*) of \1 compare points proved .*, scan_en held at 0, .*, result: proved$$' \
	  $(ECO4_DIR)/equiv-synth/make.log || status=1; \
	exit $$status

eco4-equiv-final: | $(ECO4_NETLIST) $(ECO4_FLOW)/final.v
	mkdir -p $(ECO4_DIR)/equiv-final
	status=0; \
	$(MAKE) --no-print-directory equiv DESIGN_JSON=$(ECO4_DESIGN) SYN_DIR=$(ECO4_SYN) EQUIV_GOLDEN_NETLIST=$(ECO4_NETLIST) \
	  EQUIV_NETLIST=$(ECO4_FLOW)/final.v EQUIV_DIR=$(ECO4_DIR)/equiv-final EQUIV_OPTIONS=--hold-scan \
	  > $(ECO4_DIR)/equiv-final/make.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL) ' $(ECO4_DIR)/equiv-final/make.log || echo "FAIL  no equivalence summary in $(ECO4_DIR)/equiv-final/make.log"; \
	grep -q -E '^pass  equivalence of $(ECO4_FLOW)/final.v with $(ECO4_NETLIST) .*: ([1-9][0-9]*) of \1 compare points proved .*, registers paired by name, .*, scan_en held at 0, .*, result: proved$$' \
	  $(ECO4_DIR)/equiv-final/make.log || status=1; \
	exit $$status

# Pictures of the ECO layout: the whole block, and the cells that the ECO added, for doc/
.PHONY: eco4-picture
ECO4_PICTURES := $(ECO4_DIR)/layout.png $(ECO4_DIR)/eco4_cells.png
eco4-picture: $(ECO4_PICTURES)
$(ECO4_DIR)/layout.png: $(ECO4_FLOW)/final.def flow/picture.tcl $(LAYOUT_QUERIES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO4_FLOW)/final.def PICTURE=$@ PICTURE_WIDTH=480 \
	  $(OPENROAD) -exit flow/picture.tcl > $(ECO4_FLOW)/logs/picture.log 2>&1 || { tail $(ECO4_FLOW)/logs/picture.log; exit 1; }
$(ECO4_DIR)/eco4_cells.png: $(ECO4_FLOW)/final.def eco/eco1/picture.tcl $(LAYOUT_QUERIES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO4_FLOW)/final.def PICTURE_CELLS=$(ECO4_FLOW)/reports/eco4.cells.txt \
	  PICTURE=$@ PICTURE_WIDTH=640 $(OPENROAD) -exit eco/eco1/picture.tcl > $(ECO4_FLOW)/logs/eco4_picture.log 2>&1 \
	  || { tail $(ECO4_FLOW)/logs/eco4_picture.log; exit 1; }
	grep '^ECO cells' $(ECO4_FLOW)/logs/eco4_picture.log
