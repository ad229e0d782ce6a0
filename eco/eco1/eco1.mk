# Functional ECO 1: a write of ALIGN restarts the update hold-off
# The frozen sources stay as they are. The patched copy, its synthesis, the ECO stage on the
# signed-off database and the checks of the ECO database all live under ECO1_DIR.

ECO1_DIR ?= build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_FROZEN := $(shell find rtl tb model tests -type f ! -name '*.pyc' 2>/dev/null | sort)
ECO1_DESIGN := eco/eco1/design.json

.PHONY: eco1-source eco1-synth

# Patched copy of the RTL, model, testbench and cases
# The patches apply in name order to a fresh copy, and the model then writes the copy's cases.
eco1-source: $(ECO1_SRC)/patched.md5
$(ECO1_SRC)/patched.md5: $(ECO1_PATCHES) $(ECO1_FROZEN)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests $(ECO1_SRC)/
	find $(ECO1_SRC) -name '__pycache__' -prune -exec rm -rf {} +
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	python3 $(ECO1_SRC)/model/generate_cases.py > $(ECO1_SRC)/cases.log
	cat $(ECO1_PATCHES) | md5sum > $@

# Synthesis of the patched RTL with the project's synthesis script
ECO1_SYN := $(ECO1_DIR)/syn
ECO1_NETLIST := $(ECO1_SYN)/canceller.synth.v

eco1-synth: $(ECO1_NETLIST)
$(ECO1_NETLIST): $(ECO1_SRC)/patched.md5 $(ECO1_DESIGN)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO1_DESIGN) SYN_DIR=$(ECO1_SYN)

# ECO stage on the routed Release 1.6 database
# The cones of the changed registers, listed in registers.txt, are copied from the patched
# netlist into the signed-off database, which the stage reads and never writes.
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_CONE := $(ECO1_DIR)/cone.tcl

.PHONY: eco1 eco1-gds

$(ECO1_CONE): $(ECO1_NETLIST) eco/eco1/cone.py eco/eco1/registers.txt
	python3 eco/eco1/cone.py --netlist $(ECO1_NETLIST) --registers eco/eco1/registers.txt --output $@ \
	  > $(ECO1_DIR)/cone.log || { cat $(ECO1_DIR)/cone.log; exit 1; }
	head -1 $(ECO1_DIR)/cone.log

eco1: $(ECO1_FLOW)/6_final.odb
$(ECO1_FLOW)/6_final.md5: eco/eco1/eco.tcl $(COMMON) $(RC_RULES_SLOW) $(RC_RULES_FAST) $(ECO1_CONE) \
	$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/reports/3_scan_stitch.chains.rpt FORCE ; @$(stamp)
$(ECO1_FLOW)/6_final.odb: $(ECO1_FLOW)/6_final.md5
	mkdir -p $(ECO1_FLOW)/logs
	start=$$(date +%s); \
	ECO_START=$(FLOW_DIR)/6_final.odb ECO_CONE=$(ECO1_CONE) \
	ECO_CHAINS_START=$(FLOW_DIR)/reports/3_scan_stitch.chains.rpt FLOW_RESULTS=$(ECO1_FLOW) \
	  $(PNR) eco/eco1/eco.tcl 2>&1 | tee $(ECO1_FLOW)/logs/6_eco1.log; \
	echo "6_eco1 $$(( $$(date +%s) - start )) s" >> $(ECO1_FLOW)/logs/stage_times.log

$(ECO1_FLOW)/final.def: $(ECO1_FLOW)/6_final.odb ;

eco1-gds: $(ECO1_FLOW)/final.gds
$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.def flow/gds_merge.py $(LAYER_TECH) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	$(CELL_GDS) $(SRAM_GDS)
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $< --top $(RTL_TOP) --tech $(LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) --output $@ \
	  > $(ECO1_FLOW)/logs/gds.log 2>&1 || { tail -20 $(ECO1_FLOW)/logs/gds.log; exit 1; }
	grep -E '^(cells merged|pin shapes|via cuts|wrote)' $(ECO1_FLOW)/logs/gds.log

# Sign-off of the ECO database
# The sign-off command runs with the ECO's own configuration, and every project check runs on
# the ECO database as it does on the Release 1.6 one.
ECO1_SIGNOFF_CONFIG ?= signoff/canceller_eco1.toml
ECO1_SIGNOFF_OUT ?= build/signoff/canceller_eco1
ECO1_CHECKS ?= $(ECO1_DIR)/checks

.PHONY: eco1-signoff eco1-checks eco1-route-overflow eco1-equiv-chain eco1-equiv-synth eco1-equiv-final

eco1-signoff:
	$(MAKE) --no-print-directory eco1-source
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory eco1 eco1-gds
	status=0; \
	$(SIGNOFF) run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	echo "make eco1-signoff: exit $$status"; \
	exit $$status

eco1-checks:
	status=0; \
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO1_FLOW)/final.def CLOCK_PARASITICS=spef \
	  CLOCK_SPEF=$(ECO1_SIGNOFF_OUT)/parasitics/%CORNER%.spef CLOCK_DIR=$(ECO1_CHECKS)/clock || status=1; \
	$(MAKE) --no-print-directory eco1-route-overflow || status=1; \
	$(MAKE) --no-print-directory compliance COMPLIANCE_DEF=$(ECO1_FLOW)/final.def \
	  COMPLIANCE_DIR=$(ECO1_CHECKS)/compliance || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO1_FLOW)/final.v SCAN_DIR=$(ECO1_CHECKS)/scan || status=1; \
	$(MAKE) --no-print-directory four-state DESIGN_JSON=$(ECO1_DESIGN) \
	  FOUR_STATE_NETLISTS="$(ECO1_NETLIST) $(ECO1_FLOW)/final.v" FOUR_STATE_DIR=$(ECO1_CHECKS)/four_state || status=1; \
	$(MAKE) --no-print-directory eco1-equiv-chain || status=1; \
	$(MAKE) --no-print-directory eco1-unit || status=1; \
	exit $$status

# The ECO's incremental global route against the plan's zero
eco1-route-overflow: | $(ECO1_FLOW)/6_final.odb
	@awk '/^global route overflow/ { print } /no figure printed/ { bad = 1 } \
	  /^global route overflow:/ { seen++; if ($$4 + 0 > $$7 + 0) bad = 1 } \
	  END { if (seen < 1) print "FAIL  no overflow figure of the ECO route in " FILENAME; exit (seen < 1 || bad) }' \
	  $(ECO1_FLOW)/reports/5_global_route.overflow.rpt

# Proof of the ECO netlist against the patched RTL, in two steps
# The patched synthesized netlist is proved against the patched RTL, and the ECO's final
# netlist against it with registers paired by name, clock gates as enables and scan_en at 0,
# since the synthesized netlist has no scan.
eco1-equiv-chain:
	status=0; \
	$(MAKE) --no-print-directory eco1-equiv-synth || status=1; \
	$(MAKE) --no-print-directory eco1-equiv-final || status=1; \
	exit $$status

eco1-equiv-synth: | $(ECO1_NETLIST)
	mkdir -p $(ECO1_DIR)/equiv-synth
	status=0; \
	$(MAKE) --no-print-directory equiv DESIGN_JSON=$(ECO1_DESIGN) SYN_DIR=$(ECO1_SYN) EQUIV_NETLIST=$(ECO1_NETLIST) \
	  EQUIV_DIR=$(ECO1_DIR)/equiv-synth > $(ECO1_DIR)/equiv-synth/make.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL) ' $(ECO1_DIR)/equiv-synth/make.log || echo "FAIL  no equivalence summary in $(ECO1_DIR)/equiv-synth/make.log"; \
	grep -q -E '^pass  equivalence of $(ECO1_NETLIST) with the RTL .*: ([1-9][0-9]*) of \1 compare points proved .*, scan_en held at 0, .*, result: proved$$' \
	  $(ECO1_DIR)/equiv-synth/make.log || status=1; \
	exit $$status

eco1-equiv-final: | $(ECO1_NETLIST) $(ECO1_FLOW)/final.v
	mkdir -p $(ECO1_DIR)/equiv-final
	status=0; \
	$(MAKE) --no-print-directory equiv DESIGN_JSON=$(ECO1_DESIGN) SYN_DIR=$(ECO1_SYN) EQUIV_GOLDEN_NETLIST=$(ECO1_NETLIST) \
	  EQUIV_NETLIST=$(ECO1_FLOW)/final.v EQUIV_DIR=$(ECO1_DIR)/equiv-final EQUIV_OPTIONS=--hold-scan \
	  > $(ECO1_DIR)/equiv-final/make.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL) ' $(ECO1_DIR)/equiv-final/make.log || echo "FAIL  no equivalence summary in $(ECO1_DIR)/equiv-final/make.log"; \
	grep -q -E '^pass  equivalence of $(ECO1_FLOW)/final.v with $(ECO1_NETLIST) .*: ([1-9][0-9]*) of \1 compare points proved .*, registers paired by name, .*, scan_en held at 0, .*, result: proved$$' \
	  $(ECO1_DIR)/equiv-final/make.log || status=1; \
	exit $$status

# Pictures of the ECO layout: the whole block, and the cells that the ECO added, for doc/
.PHONY: eco1-picture
ECO1_PICTURES := $(ECO1_DIR)/layout.png $(ECO1_DIR)/eco1_cells.png
eco1-picture: $(ECO1_PICTURES)
$(ECO1_DIR)/layout.png: $(ECO1_FLOW)/final.def flow/picture.tcl $(LAYOUT_QUERIES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_FLOW)/final.def PICTURE=$@ PICTURE_WIDTH=480 \
	  $(OPENROAD) -exit flow/picture.tcl > $(ECO1_FLOW)/logs/picture.log 2>&1 || { tail $(ECO1_FLOW)/logs/picture.log; exit 1; }
$(ECO1_DIR)/eco1_cells.png: $(ECO1_FLOW)/final.def eco/eco1/picture.tcl $(LAYOUT_QUERIES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_FLOW)/final.def PICTURE_CELLS=$(ECO1_FLOW)/reports/eco1.cells.txt \
	  PICTURE=$@ PICTURE_WIDTH=640 $(OPENROAD) -exit eco/eco1/picture.tcl > $(ECO1_FLOW)/logs/eco1_picture.log 2>&1 \
	  || { tail $(ECO1_FLOW)/logs/eco1_picture.log; exit 1; }
	grep '^ECO cells' $(ECO1_FLOW)/logs/eco1_picture.log

include eco/eco1/unit.mk
