# Commands of the synthesis, layout, simulation and equivalence tools, and the rules that run them

TOOL_THREADS ?= 8
DESIGN_JSON ?= design.json
SYN_DIR ?= build/syn

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -exit -no_splash -threads $(TOOL_THREADS)
SIM = poppy sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)
EQUIV = eqcheck --config

# Router hook that holds the clock trunk nets to their layers
export TRUNK_LAYERS_HOOK := tools/trunk_layers.tcl

# Router hook that judges a placed design for routes
export ROUTABILITY_HOOK := tools/routability.tcl

# Router hook with the options of a metal-only ECO's route
export METAL_ONLY_ROUTE_HOOK := tools/metal_only_route.tcl

# Design description
design_field = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
    print(*([f"{name}={setting}" for name, setting in value.items()] if isinstance(value, dict) else value if isinstance(value, list) else [value]))' \
    $(DESIGN_JSON) $(1)))
design_ports = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    entries = [entry for key in sys.argv[2:] for entry in (design.get(key) if isinstance(design.get(key), list) else [design.get(key)])]; \
    print(*(entry["port"] for entry in entries if isinstance(entry, dict)))' \
    $(DESIGN_JSON) $(1)))
RTL_TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
RTL_DEFINES := $(call design_field,defines)
RTL_RESETS := $(call design_ports,reset more_resets)
RTL_CLOCKS := $(call design_ports,clocks)

SYNTH_NETLIST ?= $(SYN_DIR)/$(RTL_TOP).synth.v
SYNTH_SDC ?= constraints/func.sdc

.PHONY: synth equiv

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(DESIGN_JSON) $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYN_DIR)
	SYNTH_TOP='$(RTL_TOP)' SYNTH_FILES='$(RTL_FILES)' SYNTH_INCLUDES='$(RTL_INCLUDES)' SYNTH_DEFINES='$(RTL_DEFINES)' \
	SYNTH_RESETS='$(RTL_RESETS)' SYNTH_SDC=$(SYNTH_SDC) SYNTH_OUT=$(SYN_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTH) > $(SYN_DIR)/synth.log 2>&1 || { tail -30 $(SYN_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYN_DIR)/synth.log || true

# Equivalence of a netlist, the synthesized one by default, with the RTL or with an earlier netlist
# The rule passes only on a full proof: every compare point proved, no assumption beyond the
# job's own, and nothing dropped by the checker. The job leaves out physical-only cells itself.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(SYN_DIR)/equiv
EQUIV_GOLDEN_X ?= free
EQUIV_GOLDEN_NETLIST ?=
EQUIV_OPTIONS ?=
equiv_reference = $(if $(EQUIV_GOLDEN_NETLIST),--golden $(EQUIV_GOLDEN_NETLIST),--hints $(SYN_DIR)/stages \
    --golden-x $(EQUIV_GOLDEN_X) --includes '$(RTL_INCLUDES)' --defines '$(RTL_DEFINES)' $(RTL_FILES))

equiv: $(EQUIV_NETLIST) | $(EQUIV_GOLDEN_NETLIST)
	python3 tools/equiv_job.py --folder $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) --top $(RTL_TOP) \
	    --clocks '$(RTL_CLOCKS)' --threads $(TOOL_THREADS) $(EQUIV_OPTIONS) $(equiv_reference)
	status=0; \
	( cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) job.yaml > equiv.log 2>&1 ) || { status=1; tail -20 $(EQUIV_DIR)/equiv.log; }; \
	python3 tools/equiv_job.py summary --folder $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) || status=1; \
	exit $$status

# Simulation of a testbench from an unknown start
# $(call simulate,TOP,MODEL FILES,DEFINES,SOURCES,PLUSARGS). Model files are libraries whose
# modules are never tops, and gate-level runs leave out the cells' specify blocks.
simulate = $(SIM) --top $(1) -nospecify $(addprefix -v ,$(2)) $(addprefix +define+,$(3)) $(4) $(5)
