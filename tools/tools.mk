# KIT
KIT_DIR        ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR    ?= $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR    ?= $(KIT_DIR)/lef
MACROS         := fakeregfile_128x64 fakeregfile_32x46

# Slow-corner Liberty of each flavour (L, R, SL), then the macros' typical views last,
# since the first file read sets the time unit.
kit_libs = $(foreach vt,$(2),$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
             OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz, \
             $(KIT_LIB_DIR)/asap7sc7p5t_$(group)))
MACRO_LIBS     := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
MACRO_LEFS     := $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)

# SYNTHESIS
GATESYN        ?= gatesyn
SYNTH_THREADS  ?= 4
SYNTH_TOP      ?= mrn
# gatesyn mixes every flavour it is given and has no bound on the share of one, only a
# price on leakage, so SLVT is left to targeted swaps after placement.
SYNTH_VT       ?= L R
SYNTH_DIR      ?= build/$(SYNTH_TOP)/synth
SYNTH_SOURCES  ?= $(wildcard rtl/*.v)
SYNTH_SDC      ?= constraints/mrn_func.sdc
SYNTH_PARAMETERS ?=
SYNTH_LIBS     ?= $(call kit_libs,SS,$(SYNTH_VT)) $(MACRO_LIBS)
SYNTH_LEFS     ?= $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(SYNTH_VT),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
SYNTH_WIRE_RC  ?= $(KIT_DIR)/setRC.tcl
SYNTH_NETLIST  := $(SYNTH_DIR)/$(SYNTH_TOP).v

export SYNTH_THREADS SYNTH_TOP SYNTH_DIR SYNTH_SOURCES SYNTH_SDC SYNTH_PARAMETERS SYNTH_LIBS SYNTH_LEFS SYNTH_WIRE_RC

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Synthesis runs again only when the content of its inputs or its settings change.
SYNTH_STAMP    := $(SYNTH_DIR).sha256

$(SYNTH_STAMP): tools/synth.tcl $(SYNTH_SOURCES) $(SYNTH_SDC) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(GATESYN) $(SYNTH_VT) $(SYNTH_PARAMETERS) $(SYNTH_LIBS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis: inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2> $(SYNTH_DIR)/synth.log || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h FLOW-040 $(SYNTH_DIR)/synth.log

# LAYOUT
# The layout's stage rules stand in flow/flow.mk and name only these variables.
PNR_THREADS    ?= 8
PNR            ?= laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_HOOKS      ?= tools/hooks
PNR_VERSION    := $(shell laypnr -version 2>/dev/null)

export PNR_HOOKS

# EQUIVALENCE
EQCHECK        ?= eqcheck
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_STAGES ?= $(SYNTH_DIR)/stages
EQCHECK_DIR    ?= $(SYNTH_DIR)/eqcheck
EQCHECK_LIBS   ?= $(call kit_libs,SS,L R SL) $(MACRO_LIBS)
EQCHECK_REMOVED_PORTS ?= scan_out
EQCHECK_WALL_S ?= 3600
# Cells without Liberty that a layout's netlist may hold (taps, fill), named by the layout
EQCHECK_IGNORED_CELLS ?=

export EQCHECK_LIBS EQCHECK_REMOVED_PORTS EQCHECK_WALL_S EQCHECK_IGNORED_CELLS

.PHONY: eqcheck
eqcheck: $(EQCHECK_NETLIST)
	tclsh tools/eqcheck.tcl $(EQCHECK_NETLIST) $(EQCHECK_STAGES) $(EQCHECK_DIR)

# A stage outside tools/ proves its netlist through prove_equivalence with tool-neutral
# names: the netlist, the synthesis folder and sources of its reference, the reference's
# SDC, a work folder and the cells without a function that the netlist may hold.
PROVE_NETLIST  ?=
PROVE_SYNTH_DIR ?= $(SYNTH_DIR)
PROVE_SOURCES  ?= $(SYNTH_SOURCES)
PROVE_SDC      ?= $(SYNTH_SDC)
PROVE_DIR      ?=
PROVE_IGNORED_CELLS ?=

.PHONY: prove_equivalence
prove_equivalence:
	test -n "$(PROVE_NETLIST)" && test -n "$(PROVE_DIR)"
	$(MAKE) --no-print-directory eqcheck SYNTH_DIR=$(PROVE_SYNTH_DIR) SYNTH_SDC=$(PROVE_SDC) \
	    SYNTH_SOURCES="$(PROVE_SOURCES)" EQCHECK_NETLIST=$(PROVE_NETLIST) \
	    EQCHECK_STAGES=$(PROVE_SYNTH_DIR)/stages EQCHECK_DIR=$(PROVE_DIR) EQCHECK_IGNORED_CELLS="$(PROVE_IGNORED_CELLS)"

# The layout's netlist holds tap cells, which have no function and no Liberty view.
.PHONY: equivalence placed_equivalence
equivalence: eqcheck

placed_equivalence:
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=build/$(SYNTH_TOP)/place/$(SYNTH_TOP).v \
	    EQCHECK_DIR=build/$(SYNTH_TOP)/place/eqcheck EQCHECK_IGNORED_CELLS=TAPCELL_ASAP7_75t_R

# TOOLS PRESENT
.PHONY: tools_present
tools_present:
	@for tool in $(GATESYN) laypnr poppy $(EQCHECK); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# FOUR-STATE SIMULATOR OF THE OWN CHECKS
# The scan flush and the reset check run on it, each from a file list and its bench's top,
# with the bench's plusargs added by the check. Netlists take the kit's cell models without
# their timing, so that every register starts unknown and no delay hides a fault.
SIM4_THREADS   ?= 4
SIM4           ?= poppy sim --threads $(SIM4_THREADS) --timescale 1ns/1ps
sim4_run        = $(SIM4) -f $(1) --top $(2)
sim4_netlist_run = $(SIM4) -nospecify -f $(1) --top $(2)
