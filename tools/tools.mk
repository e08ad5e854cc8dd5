# Tool commands of the flow, included by the top-level Makefile.
# Synthesis is gatesyn, the layout steps run in laypnr, equivalence is eqcheck.

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Standard cells: a grade may name another Liberty folder and other flavours
STD_LIB_DIR ?= $(LIB_DIR)
SYNTH_FLAVOURS ?= L R
STD_LIBS := $(foreach flavour,$(SYNTH_FLAVOURS),\
	$(STD_LIB_DIR)/asap7sc7p5t_AO_$(flavour)VT_SS_nldm_211120.lib.gz \
	$(STD_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz \
	$(STD_LIB_DIR)/asap7sc7p5t_OA_$(flavour)VT_SS_nldm_211120.lib.gz \
	$(STD_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz \
	$(STD_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)

# Cells that synthesis leaves alone: the platform's smallest cells, flops without a scan
# twin, scan flops and latches (put in later), and clock gates other than the RTL's own.
SYNTH_DONT_USE := $(strip *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
	$(SYNTH_HELD_CELLS))

# synthesize(rtl files, output folder)
synthesize = TOP=$(TOP) RTL_FILES="$(1)" STD_LIBS="$(STD_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	DONT_USE="$(SYNTH_DONT_USE)" SDC=$(FUNC_SDC) SYNTH_DIR=$(2) THREADS=$(THREADS) \
	gatesyn tools/synth.tcl

# layout(script)
layout = laypnr -threads $(THREADS) -exit $(1)

# Options of the layout tool's own, which the layout steps source where they are given
LAYOUT_HOOKS := tools/layout_hooks.tcl

# reference(rtl files, output): the RTL as a word-level reference, without the scan outputs
reference = gatesyn ref --top $(TOP) $(foreach lib,$(STD_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	--remove-port scan_out -o $(2) $(1)

# equivalence(job file): run in its own folder, which must be a real path
equivalence = cd $(dir $(1)) && eqcheck --config $(notdir $(1))

# A constraint that matches nothing, in the layout tool's log
unmatched_constraint := STA-[0-9]+\] .*(not found|does nothing)

# equivalence_job(file): the netlist, with scan held off, against the RTL reference. The RTL
# still has values that it leaves as x (a read past the end of an array), which synthesis
# may fill as it likes, so an x of the reference matches any value.
comma := ,
empty :=
space := $(empty) $(empty)
equivalence_job = printf '%s\n' \
	"input_paths:" \
	"  - ['reference/$(TOP).v', 'reference/$(TOP).v.boxes']" \
	"  - ['netlist/$(TOP).v', 'reference/$(TOP).v.boxes']" \
	"verilog_design1_top: '$(TOP)'" \
	"verilog_design2_top: '$(TOP)'" \
	"liberty_files: [$(subst $(space),$(comma) ,$(strip $(STD_LIBS) $(MACRO_LIBS)))]" \
	"mode: replace" \
	"golden_x: dont_care" \
	"coarse_cells: true" \
	"clock: [core_clk, ring_clk]" \
	"control_rule: off" \
	"constants: {scan_en: 0}" \
	"reset: {core_rst_n: 0, ring_rst_n: 0}" \
	"reset_cycles: 8" \
	"ignored_cells: [TAPCELL_ASAP7_75t_R]" \
	"hints: ['stages']" \
	"threads: $(THREADS)" \
	"budget_wall_s: 1500" > $(1)

# picture(def, png): drawn by OpenROAD, which reads a DEF but not the layout tool's database
picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1) PICTURE=$(2) \
	openroad -exit -no_init flow/picture.tcl

# fourstate(file list, top, plusargs): the four-state simulator, without cell timing
fourstate = poppy sim -f $(1) --top $(2) -nospecify $(3)

# fourstate_threads(file list, top, plusargs, threads): the same, on at most that many threads
fourstate_threads = $(call fourstate,$(1),$(2),$(3)) --threads $(4)

# two_state(file list, top, module, start, seed, plusargs): that module's flops start at 0, 1 or
# random:SEED in two states, the rest of the bench in four; one thread, assertions on
two_state = poppy sim -f $(1) --top $(2) -nospecify --two-state=$(4) --two-state-module $(3) \
	--seed $(5) --threads 1 $(6)

# failed_assertions(log): the scope of each failed assertion, which the simulator names on the line
# after its report
assertion_failed := concurrent assertion failed
failed_assertions = grep -A1 "$(assertion_failed)" $(1) | sed -n 's/.*Scope: //p'

# Commands that the flow and the tests need on this machine
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck openroad verilator signoff python3

# Options of the layout tool's own for the kit-update ECO, which flow/eco.tcl sources when given
ECO_HOOKS := tools/eco_hooks.tcl

# A warning or error of the timer, in the layout tool's log
timer_warning := ^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]|^(Warning|Error):

# synthesize_spares(rtl files, output folder, Liberty files, cells, module, constraints): one
# part of the logic of a metal-only change, built from the given spare masters alone
synthesize_spares = TOP=$(5) RTL_FILES="$(1)" STD_LIBS="$(3)" SPARE_CELLS="$(4)" SDC="$(6)" \
	SYNTH_DIR=$(2) gatesyn tools/metal_synth.tcl
