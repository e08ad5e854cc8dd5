# iommu_slice

TOP := iommu_slice
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
THREADS ?= 8

# Grades
# GRADE=1000 builds the 1.0 GHz grade, iommu_slice_1000: a layout of its own in the 900 MHz
# die, from the ECO's RTL on the updated kit, with its own constraints, layout settings (read
# after flow/settings.tcl), Liberty, flavours and build folder. Without GRADE the 900 MHz
# flow runs as it always has. VARIANT=block with GRADE=1000 builds the grade with ENGINE_BLOCK,
# iommu_slice_1000_block: the grade's flow, settings and constraints on the patched RTL (make
# change), in a folder of its own.
GRADE ?=
VARIANT ?=
GRADE_NAME := $(GRADE)$(if $(VARIANT),_$(VARIANT))
ifeq ($(GRADE),)
FLOW := build/flow
FUNC_SDC := constraints/iommu_slice.func.sdc
SHIFT_SDC := constraints/iommu_slice.shift.sdc
SIGNOFF_CONFIG := signoff/iommu_slice.toml
CELL_FLAVOURS := R L
else
FLOW := build/grade_$(GRADE_NAME)
FUNC_SDC := constraints/iommu_slice_$(GRADE).func.sdc
SHIFT_SDC := constraints/iommu_slice_$(GRADE).shift.sdc
SIGNOFF_CONFIG := signoff/iommu_slice_$(GRADE_NAME).toml
GRADE_SETTINGS := flow/settings_$(GRADE).tcl
$(if $(wildcard $(GRADE_SETTINGS)),,$(error no layout settings $(GRADE_SETTINGS) for GRADE=$(GRADE)))
GRADE_RTL := $(if $(VARIANT),build/change/design.json,build/eco/design.json)
GRADE_PINS := $(or $(FROZEN),build/flow)/2_3_pins.def
# The kit update writes its layer RC with its Liberty and withdrawn list.
GRADE_KIT := build/kit_update/withdrawn.txt build/kit_update/setRC.tcl
build/kit_update/setRC.tcl: build/kit_update/withdrawn.txt ;
# The equivalence checker runs in a folder of its own and refuses links, so the Liberty
# path is absolute and real.
STD_LIB_DIR := $(shell realpath -m build/kit_update/lib)
SYNTH_FLAVOURS := $(shell sed -n 's/^set synthesis_flavours {\(.*\)}$$/\1/p' $(GRADE_SETTINGS))
CELL_FLAVOURS := $(shell sed -n 's/^set threshold_flavours {\(.*\)}$$/\1/p' $(GRADE_SETTINGS))
SYNTH_HELD_CELLS := $(shell sed -n 's/^set synthesis_held_cells {\(.*\)}$$/\1/p' $(GRADE_SETTINGS))
endif

include tools/tools.mk

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Synthesis, floorplan and placement
# ---------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates: each one
# has a .inputs file holding their hash, which is rewritten only when the hash moves.

.PHONY: synth floorplan place ci-flow equivalence early check-floorplan check-floorplan-fails timing-paths picture flow-clean

NETLIST := $(FLOW)/synth/$(TOP).v
RTL_LIST := $(FLOW)/synth/rtl_files.txt
RTL_COPY := $(FLOW)/synth/rtl
RTL_COPY_FILES = $$(sed 's|\([^ ]*\)|$(RTL_COPY)/\1|g' $(RTL_LIST))
LOGS := $(FLOW)/logs
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW) NETLIST=$(NETLIST) FLOW_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	$(if $(LAYOUT_HOOKS),LAYOUT_HOOKS=$(LAYOUT_HOOKS)) $(if $(GRADE_SETTINGS),GRADE_SETTINGS=$(GRADE_SETTINGS))
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS) $(GRADE_KIT) $(FUNC_SDC) $(LAYOUT_HOOKS)
# Die width and height from the frozen outline
DIE := $(shell sed -n 's/^set frozen_die_width //p; s/^set frozen_die_height //p' flow/settings.tcl)
PLATFORM_LEFS := $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

synth: $(NETLIST)

# RTL_FILES on the command line replaces the design's own file list. The thread count is
# left out of the hash, since the netlist came out the same at 3 and at 8 threads.
$(FLOW)/synth/inputs: FORCE $(GRADE_RTL) $(GRADE_KIT)
	@mkdir -p $(FLOW)/synth $(LOGS)
	@$(if $(RTL_FILES),echo $(RTL_FILES),python3 scripts/rtl_files.py $(if $(GRADE_RTL),--design $(GRADE_RTL))) > $(RTL_LIST)
	@python3 scripts/stage_hash.py $@ $$(cat $(RTL_LIST)) tools/synth.tcl $(FUNC_SDC) '$(subst THREADS=$(THREADS),,$(call synthesize,,))'

# Synthesis and the equivalence reference both read a copy of the RTL taken here, so that
# they see the same text while the sources change.
$(NETLIST): $(FLOW)/synth/inputs
	rm -rf $(RTL_COPY) && mkdir -p $(RTL_COPY) && cp --parents $$(cat $(RTL_LIST)) $(RTL_COPY)/
	$(call synthesize,$(RTL_COPY_FILES),$(FLOW)/synth) > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	@grep -h "cells, .* registers" $(LOGS)/1_synth.log

# stage(name, script, input database, environment)
define stage
$(FLOW)/$(1).odb: $(FLOW)/$(1).inputs
	$(LAYOUT_ENV) $(4) $$(call layout,flow/$(2).tcl) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@grep -h "^$(2):\|^floorplan:\|^macros:\|^place:\|^scan_stitch: [0-9]\|^worst slack\|^tns" $(LOGS)/$(1).log || true

$(FLOW)/$(1).inputs: $(3) FORCE
	@mkdir -p $(LOGS)
	@python3 scripts/stage_hash.py $$@ $(3) flow/$(2).tcl $(LAYOUT_COMMON) $(4)
endef

$(eval $(call stage,2_1_floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,2_2_macros,macros,$(FLOW)/2_1_floorplan.odb))
$(eval $(call stage,2_3_pins,pins,$(FLOW)/2_2_macros.odb $(GRADE_PINS),$(if $(GRADE_PINS),PINS_FROM=$(GRADE_PINS))))
$(eval $(call stage,2_4_keepout,keepout,$(FLOW)/2_3_pins.odb))
$(eval $(call stage,2_5_taps,taps,$(FLOW)/2_4_keepout.odb))
$(eval $(call stage,2_6_power,power,$(FLOW)/2_5_taps.odb))
$(eval $(call stage,2_7_scan_swap,scan_swap,$(FLOW)/2_6_power.odb))
$(eval $(call stage,3_1_place_global,place_global,$(FLOW)/2_7_scan_swap.odb,PLACE_PASS=first))
# A grade whose settings hold spare cells places them before the chains are stitched.
SPARES := $(if $(GRADE_SETTINGS),$(shell grep -q '^set spare_cells' $(GRADE_SETTINGS) && echo 1))
ifneq ($(SPARES),)
$(eval $(call stage,3_1_spares,spares,$(FLOW)/3_1_place_global.odb))
$(eval $(call stage,3_2_scan_stitch,scan_stitch,$(FLOW)/3_1_spares.odb,STITCH_FROM=3_1_spares))
else
$(eval $(call stage,3_2_scan_stitch,scan_stitch,$(FLOW)/3_1_place_global.odb))
endif
$(eval $(call stage,3_3_place_global,place_global,$(FLOW)/3_2_scan_stitch.odb,PLACE_PASS=second))
$(eval $(call stage,3_4_place_detail,place_detail,$(FLOW)/3_3_place_global.odb))

floorplan: $(FLOW)/2_7_scan_swap.odb

place: $(FLOW)/3_4_place_detail.odb

# Synthesis through global placement, then the checks that CI holds it to
ci-flow: $(FLOW)/3_3_place_global.odb
	$(LAYOUT_ENV) CHECK_STAGE=3_3_place_global $(call layout,flow/check_design.tcl) > $(LOGS)/check_design.log 2>&1 \
		|| { grep "^check:" $(LOGS)/check_design.log; tail -5 $(LOGS)/check_design.log; exit 1; }
	@if grep -E "$(unmatched_constraint)" $(LOGS)/check_design.log; then echo "a constraint matches nothing"; exit 1; fi
	@grep "^check:" $(LOGS)/check_design.log

# The floorplan and scan targets, on the legal placement. A grade takes the die, rows, pins,
# keep-out and macros of the 900 MHz placement in FROZEN as they are, and its starting
# utilization follows from its netlist.
FLOORPLAN_START = $(if $(GRADE),--frozen $(FROZEN)/3_4_place_detail.def,--start $(FLOW)/2_1_floorplan.def)

check-floorplan: $(FLOW)/3_4_place_detail.odb
	python3 scripts/check_floorplan.py --def $(FLOW)/3_4_place_detail.def $(FLOORPLAN_START) \
		--settings flow/settings.tcl --lef $(PLATFORM_LEFS)

# The check must fail on a floorplan that breaks the plan.
check-floorplan-fails:
	@mkdir -p $(LOGS)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
		--lef $(PLATFORM_LEFS) > $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@grep -q "macro u_bad_ram is in MX" $(LOGS)/check_floorplan_bad.log
	@grep -q "instances in the keep-out" $(LOGS)/check_floorplan_bad.log
	@grep -q "pin eng_treq_valid is on the west edge" $(LOGS)/check_floorplan_bad.log
	@echo "the floorplan check caught the bad floorplan"

# A grade's design description: the ECO's RTL, with the grade's clock (GRADE in MHz), layout
# settings and constraints
ifneq ($(GRADE),)
GRADE_DESIGN := $(FLOW)/design.json

.PHONY: design
design: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(GRADE_RTL) Makefile
	@mkdir -p $(@D)
	python3 -c 'import json; design = json.load(open("$(GRADE_RTL)")); \
		core = next(clock for clock in design["clocks"] if clock["port"] == "core_clk"); \
		core["period_ns"] = core["target_ns"] = 1000 / $(GRADE); \
		design["flow"] = {"config": "$(GRADE_SETTINGS)", "sdc": ["$(FUNC_SDC)"]}; \
		json.dump(design, open("$@", "w"), indent=2)'
endif

# Constraints and taps at sign-off's bars, on the placement that CI builds
early: $(FLOW)/3_3_place_global.odb $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/3_3_place_global.def

# Equivalence of the stitched netlist with the RTL, in functional mode (scan_en low). The
# checker wants a real folder with its inputs one level down.
EQUIV := $(abspath $(shell realpath -m $(FLOW)))/equivalence
equivalence: $(FLOW)/3_3_place_global.odb
	rm -rf $(EQUIV) && mkdir -p $(EQUIV)/reference $(EQUIV)/netlist
	$(call reference,$(RTL_COPY_FILES),$(EQUIV)/reference/$(TOP).v) > $(LOGS)/equivalence_reference.log 2>&1 \
		|| { tail -20 $(LOGS)/equivalence_reference.log; exit 1; }
	python3 scripts/remove_scan_outputs.py $(FLOW)/3_3_place_global.v > $(EQUIV)/netlist/$(TOP).v
	cp -r $(FLOW)/synth/stages $(EQUIV)/stages
	$(call equivalence_job,$(EQUIV)/job.yaml)
	$(call equivalence,$(EQUIV)/job.yaml) > $(abspath $(LOGS))/equivalence.log 2>&1 || { tail -30 $(LOGS)/equivalence.log; exit 1; }
	@tail -5 $(LOGS)/equivalence.log

# Worst late path of each kind and unit at SS, on the placement or another stage
PATHS_STAGE ?= 3_4_place_detail
timing-paths: $(FLOW)/$(PATHS_STAGE).odb
	$(LAYOUT_ENV) PATHS_STAGE=$(PATHS_STAGE) $(call layout,flow/timing_paths.tcl) > $(LOGS)/timing_paths_$(PATHS_STAGE).log 2>&1 \
		|| { tail -20 $(LOGS)/timing_paths_$(PATHS_STAGE).log; exit 1; }
	@grep -h "^timing_paths:" $(LOGS)/timing_paths_$(PATHS_STAGE).log

picture: $(FLOW)/3_4_place_detail.odb
	$(call picture,$(FLOW)/3_4_place_detail.def,$(FLOW)/3_4_place_detail.png) > $(LOGS)/picture.log 2>&1 \
		|| { tail -20 $(LOGS)/picture.log; exit 1; }

flow-clean:
	rm -rf $(FLOW)/synth $(FLOW)/equivalence $(FLOW)/logs $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.v $(FLOW)/*.inputs \
		$(FLOW)/*.guide $(FLOW)/*.spef $(FLOW)/*.gds

# ---------------------------------------------------------------------------
# Clock trees, routing and GDS
# ---------------------------------------------------------------------------

.PHONY: cts route gds

GDS := $(FLOW)/final.gds
CELL_GDS := $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(eval $(call stage,4_1_cts,cts,$(FLOW)/3_4_place_detail.odb $(LAYOUT_HOOKS)))
$(eval $(call stage,5_1_global_route,route,$(FLOW)/4_1_cts.odb,ROUTE_STEP=global))
$(eval $(call stage,5_2_route,route,$(FLOW)/5_1_global_route.odb,ROUTE_STEP=detail))
$(eval $(call stage,5_3_eco,route,$(FLOW)/5_2_route.odb flow/hold_eco.tcl $(SHIFT_SDC),ROUTE_STEP=eco))
$(eval $(call stage,6_final,route,$(FLOW)/5_3_eco.odb,ROUTE_STEP=final))

cts: $(FLOW)/4_1_cts.odb

route: $(FLOW)/6_final.odb

# The SRAM macros have no layout in the kit, so they stay empty cells in the GDS.
gds: $(GDS)

$(GDS): $(FLOW)/6_final.odb scripts/merge_gds.py
	$(or $(PYTHON_EXE),python3) scripts/merge_gds.py --def $(FLOW)/6_final.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(PLATFORM_LEFS) --gds $(CELL_GDS) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty 'fake.*' \
		--output $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@tail -3 $(LOGS)/gds.log

# ---------------------------------------------------------------------------
# Own checks of the routed design, and the whole sign-off
# ---------------------------------------------------------------------------

.PHONY: ir-estimate check-routed check-routed-fails check-vt check-vt-placed check-vt-fails clock-report clock-report-ss clock-report-ff \
	clock-report-fails signoff-own signoff signoff-run

# A grade's own checks write beside its build folder.
OWN := $(if $(GRADE),$(FLOW)_own,build/own)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The floorplan and scan targets on the routed design. The router's vias are defined in the
# technology LEF.
# The grade keeps the 900 MHz die, so its routed floorplan is held to that slice's routed
# DEF in place of the 52% starting utilization that derived the die.
check-routed: $(FLOW)/6_final.odb
	python3 scripts/check_floorplan.py --def $(FLOW)/6_final.def \
		$(if $(GRADE),--frozen $(FROZEN)/6_final.def,--start $(FLOW)/2_1_floorplan.def) \
		--settings flow/settings.tcl --lef $(TECH_LEF) $(PLATFORM_LEFS)

# The check must fail on routed wires in the keep-out and above M7, and pass a wire beside it.
check-routed-fails:
	@mkdir -p $(OWN)
	@if python3 scripts/check_floorplan.py --def tests/cases/routed_bad.def --settings flow/settings.tcl \
		--lef $(TECH_LEF) $(PLATFORM_LEFS) > $(OWN)/check_routed_bad.log 2>&1; then \
		echo "the routed check passed a bad layout"; exit 1; fi
	@grep -q "3 nets have wiring on M1/M2/M3/M4 in the keep-out" $(OWN)/check_routed_bad.log
	@grep -q "1 signal nets wired on M8 or M9" $(OWN)/check_routed_bad.log
	@echo "the routed check caught the bad layout"

# The SLVT share by unit on the legal placement
check-vt-placed: $(FLOW)/3_4_place_detail.odb
	python3 scripts/check_vt.py --def $(FLOW)/3_4_place_detail.def --settings flow/settings.tcl --lef $(PLATFORM_LEFS) --units

# A grade counts its SLVT by unit as well, since that is where it is spent.
check-vt: $(FLOW)/6_final.odb
	python3 scripts/check_vt.py --def $(FLOW)/6_final.def --settings flow/settings.tcl --lef $(PLATFORM_LEFS) \
		$(if $(GRADE),--units)

check-vt-fails:
	@mkdir -p $(OWN)
	@if python3 scripts/check_vt.py --def tests/cases/vt_bad.def --settings flow/settings.tcl \
		--lef $(PLATFORM_LEFS) > $(OWN)/check_vt_bad.log 2>&1; then \
		echo "the threshold check passed a layout with too many SLVT cells"; exit 1; fi
	@grep -q "SLVT share 40.0% of the standard cells, above 25%" $(OWN)/check_vt_bad.log
	@echo "the threshold check caught the SLVT cells"

# clock_report(stage, corner, SPEF or nothing, report)
clock_report = $(LAYOUT_ENV) CLOCK_STAGE=$(1) CLOCK_CORNER=$(2) $(if $(3),CLOCK_SPEF=$(3)) CLOCK_REPORT=$(4) \
	$(call layout,flow/clock_report.tcl)

# Clock arrival at every register and SRAM clock pin, one corner a run. The kit has one set of
# extraction rules, so the flow's SPEF serves at FF as it does at SS.
clock-report: clock-report-ss clock-report-ff

clock-report-ss clock-report-ff: clock-report-%: $(FLOW)/6_final.odb
	@mkdir -p $(OWN)
	$(call clock_report,6_final,$(subst ss,SS,$(subst ff,FF,$*)),$(FLOW)/6_final.spef,$(OWN)/clock_report_$*.txt) \
		> $(OWN)/clock_report_$*.log 2>&1 || { cat $(OWN)/clock_report_$*.txt; tail -3 $(OWN)/clock_report_$*.log; exit 1; }
	@cat $(OWN)/clock_report_$*.txt

# Worst setup and hold of the routed design for each mode and corner, one session each, to
# hold the flow's timer against sign-off's
TIMING_PAIRS := func-SS func-FF shift-SS shift-FF
# mode_sdc(mode): the constraints of that mode, the grade's where GRADE is given
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC))
timing_report = $(LAYOUT_ENV) TIMING_STAGE=6_final TIMING_CORNER=$(2) TIMING_SDC=$(call mode_sdc,$(1)) \
	TIMING_SPEF=$(FLOW)/6_final.spef $(call layout,flow/timing_report.tcl)


.PHONY: drop-map timing-report timing-report-fails $(addprefix timing-report-,$(TIMING_PAIRS))
timing-report: $(addprefix timing-report-,$(TIMING_PAIRS))
	@grep -h '^timing_report:' $(addprefix $(OWN)/timing_report_,$(addsuffix .log,$(TIMING_PAIRS)))

$(addprefix timing-report-,$(TIMING_PAIRS)): timing-report-%: $(FLOW)/6_final.odb
	@mkdir -p $(OWN)
	$(call timing_report,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) > $(OWN)/timing_report_$*.log 2>&1 \
		|| { tail -5 $(OWN)/timing_report_$*.log; exit 1; }

# scan_en against the capture edge at every scan-enable pin, which sign-off's case analysis
# leaves untimed, one corner a run, and the settling rule for integration from both corners
.PHONY: scan-enable scan-enable-fails eco-scan-enable
SCAN_ENABLE_COMMIT := $(shell git describe --always --dirty)

# scan_enable(database folder, corner, report, Liberty folder or nothing, constraints or nothing)
scan_enable = FLOW_DIR=$(1) SCAN_ENABLE_CORNER=$(2) SCAN_ENABLE_REPORT=$(3) $(if $(4),SCAN_ENABLE_LIB_DIR=$(4)) \
	SCAN_ENABLE_SDC=$(or $(5),$(FUNC_SDC)) SCAN_ENABLE_SPEF=$(1)/6_final.spef SCAN_ENABLE_COMMIT=$(SCAN_ENABLE_COMMIT) \
	$(call layout,flow/scan_enable_timing.tcl)

# scan_enable_rule(folder): the worst figures of the SS and FF reports, rounded up to the ps
scan_enable_rule = awk '$$1 == "figures:" { print "scan_enable: " $$0; \
		if ($$4 !~ /^-?[0-9.]+$$/ || $$6 !~ /^-?[0-9.]+$$/ || $$8 !~ /^[0-9]+$$/) bad = 1; \
		if (!corners++ || $$4 > settle) settle = $$4; \
		if (corners == 1 || $$6 > hold) hold = $$6; shift = $$8; seen[$$2] = 1 } \
	function up(x) { return int(x) + (x > int(x)) } \
	END { if (bad || !seen["SS"] || !seen["FF"] || corners != 2 || shift <= 0) { \
			print "scan_enable: FAIL the figures of SS and FF are not both in $(1)"; exit 1 } \
		cycles = (settle > 0 ? up(settle / shift) : 0); \
		printf "scan_enable: scan_en stable %d ps (%d shift cycle%s of %d ps) before each capture edge and held %d ps after it\n", \
			up(settle), cycles, (cycles == 1 ? "" : "s"), shift, up(hold) }' $(1)/scan_enable_SS.txt $(1)/scan_enable_FF.txt

# Every run is made before the target fails.
scan-enable: $(FLOW)/6_final.odb
	@mkdir -p $(OWN)
	@status=0; for corner in SS FF; do \
		$(LAYOUT_ENV) $(call scan_enable,$(FLOW),$$corner,$(OWN)/scan_enable_$$corner.txt) \
		> $(OWN)/scan_enable_$$corner.log 2>&1 || { grep "FAIL" $(OWN)/scan_enable_$$corner.txt; tail -3 $(OWN)/scan_enable_$$corner.log; status=1; }; \
		done; [ $$status = 0 ] && $(call scan_enable_rule,$(OWN))

# The check must fail on constraints that cut scan_en by a false path, which leave its pins untimed.
scan-enable-fails: $(FLOW)/6_final.odb
	@mkdir -p $(OWN)
	@if $(LAYOUT_ENV) $(call scan_enable,$(FLOW),SS,$(OWN)/scan_enable_bad.txt,,tests/cases/scan_enable_false_path.sdc) \
		> $(OWN)/scan_enable_bad.log 2>&1; then \
		echo "the scan-enable check passed constraints that leave scan_en untimed"; exit 1; fi
	@grep -q "pins reached from scan_en have no setup check from it" $(OWN)/scan_enable_bad.txt
	@echo "the scan-enable check caught the untimed scan_en"

# Sign-off's DRC runs on a draw of the die's 10 um windows. More draws (--seed), each in a
# folder of its own, cover more of the die; drc-coverage gives the union of the windows that
# the whole run in SIGNOFF_OUT and the seeds' runs covered, and every marker they found.
.PHONY: drc-seeds drc-coverage
DRC_SEEDS ?= 2 3 4 5
DRC_SEED_OUT = build/signoff/drc_seed$(if $(GRADE),_$(GRADE_NAME))
drc-seeds: $(addprefix drc-seed-,$(DRC_SEEDS))
$(addprefix drc-seed-,$(DRC_SEEDS)): drc-seed-%: $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $* --out $(DRC_SEED_OUT)_$* > $(LOGS)/drc_seed_$*.log 2>&1 \
		|| { tail -5 $(LOGS)/drc_seed_$*.log; exit 1; }
	@tail -2 $(LOGS)/drc_seed_$*.log

drc-coverage:
	$(or $(PYTHON_EXE),python3) scripts/drc_coverage.py $(SIGNOFF_OUT) $(addprefix $(DRC_SEED_OUT)_,$(DRC_SEEDS)) --die $(DIE)

# The static drop of each net from a sign-off run's node voltages (SIGNOFF_OUT), as a map
SIGNOFF_OUT ?= build/signoff/whole$(if $(GRADE),_$(GRADE_NAME))
drop-map:
	python3 scripts/drop_map.py --vdd $(SIGNOFF_OUT)/ir/VDD.voltage.csv --vss $(SIGNOFF_OUT)/ir/VSS.voltage.csv \
		--supply 0.7 --limit-pct 2 --die $(DIE) --output $(SIGNOFF_OUT)/drop_map.png

# Where the flow's timing and sign-off's part: each endpoint of the cases file timed by the
# flow's timer and by the open timer that sign-off runs, each on the flow's extraction and
# on that of the whole sign-off run in SIGNOFF_OUT (runs/timer_correlation.rst)
.PHONY: correlation correlation-fails
CORRELATION := build/correlation$(if $(GRADE),_$(GRADE_NAME))
CORRELATION_CASES ?= tests/cases/correlation_endpoints$(if $(GRADE),_$(GRADE)).txt
CORRELATION_JOBS ?= 4
CORRELATION_LIB_DIR := $(if $(GRADE),build/kit_update/lib,$(LIB_DIR))

correlation: THREADS = 2
correlation: $(FLOW)/6_final.odb
	@mkdir -p $(CORRELATION)
	python3 scripts/correlation.py run --cases $(CORRELATION_CASES) --signoff-out $(SIGNOFF_OUT) --out $(CORRELATION) \
		--flow-spef $(FLOW)/6_final.spef --sdc-stem $(basename $(basename $(FUNC_SDC))) --jobs $(CORRELATION_JOBS) \
		--flow-command '$(LAYOUT_ENV) CORRELATION_STAGE=6_final CORRELATION_LIB_DIR=$(CORRELATION_LIB_DIR) \
			$(call layout,flow/endpoint_timing.tcl)' \
		--open-command 'CORRELATION_PLATFORM=$(PLATFORM_DIR) CORRELATION_LIB_DIR=$(CORRELATION_LIB_DIR) \
			CORRELATION_FLAVOURS="$(CELL_FLAVOURS)" CORRELATION_NETLIST=$(FLOW)/6_final.v \
			sta -threads $(THREADS) -exit scripts/sta_endpoint.tcl' \
		> $(CORRELATION)/table.txt 2>&1 || { cat $(CORRELATION)/table.txt; exit 1; }
	@cat $(CORRELATION)/table.txt

# The comparison must fail where the open timer on sign-off's extraction does not give
# sign-off's own slack: hand-written session figures 1 ps off sign-off's table.
correlation-fails:
	@mkdir -p build
	@if python3 scripts/correlation.py table --cases tests/cases/correlation_bad/cases.txt \
		--signoff-out tests/cases/correlation_bad/signoff --out tests/cases/correlation_bad > build/correlation_bad.log 2>&1; then \
		echo "the correlation passed sessions that miss sign-off's slack"; exit 1; fi
	@grep -q "FAIL  bad_case: the open timer on sign-off's extraction reads 77.00 ps, sign-off 76.00 ps" build/correlation_bad.log
	@echo "the correlation caught the sessions that miss sign-off's slack"

# The report must fail on the shift constraints that left the two clocks asynchronous.
timing-report-fails: $(FLOW)/6_final.odb
	@mkdir -p $(OWN)
	@if $(LAYOUT_ENV) TIMING_STAGE=6_final TIMING_CORNER=FF TIMING_SDC=tests/cases/shift_asynchronous.sdc \
		TIMING_SPEF=$(FLOW)/6_final.spef $(call layout,flow/timing_report.tcl) > $(OWN)/timing_report_bad.log 2>&1; then \
		echo "the timing report passed untimed chain crossings"; exit 1; fi
	@grep -q "FAIL no hold check on the chain crossing" $(OWN)/timing_report_bad.log
	@echo "the timing report caught the untimed chain crossings"

# The report must fail on the placement, which has no clock tree yet.
clock-report-fails: $(FLOW)/3_4_place_detail.odb
	@mkdir -p $(OWN)
	@if $(call clock_report,3_4_place_detail,SS,,$(OWN)/clock_report_placed.txt) \
		> $(OWN)/clock_report_placed.log 2>&1; then \
		echo "the clock report passed a design without clock trees"; exit 1; fi
	@grep -q "sinks of core_clk have no clock buffer between the port and their clock pin" $(OWN)/clock_report_placed.txt
	@grep -q "sinks of ring_clk have no clock buffer between the port and their clock pin" $(OWN)/clock_report_placed.txt
	@echo "the clock report caught the missing clock trees"

# A static drop estimate with a flat activity, quicker than sign-off's workload run
ir-estimate: $(FLOW)/6_final.odb
	$(LAYOUT_ENV) IR_STAGE=6_final $(call layout,flow/ir_estimate.tcl) > $(LOGS)/ir_estimate.log 2>&1 \
		|| { tail -20 $(LOGS)/ir_estimate.log; exit 1; }
	@grep "Net  \|Percentage drop" $(LOGS)/ir_estimate.log

# Spare cells of a grade whose settings hold them (flow/spares.tcl): counts by kind and
# island, the reach, places and ties on the routed design, against the spare stage's DEF.
.PHONY: check-spares check-spares-fails spare-reach spare-table
CHECK_SPARES = python3 scripts/check_spares.py --def $(FLOW)/6_final.def --stage-def $(FLOW)/3_1_spares.def \
	--settings flow/settings.tcl $(GRADE_SETTINGS) --lef $(PLATFORM_LEFS) --withdrawn build/kit_update/withdrawn.txt

check-spares: $(FLOW)/6_final.odb
	@mkdir -p $(OWN)
	$(CHECK_SPARES) > $(OWN)/check_spares.log 2>&1 || { cat $(OWN)/check_spares.log; exit 1; }
	@cat $(OWN)/check_spares.log

# The check must fail on the routed design with one island taken out: the one at the core's
# south-west corner, whose logic no other island reaches.
check-spares-fails: $(FLOW)/6_final.odb
	@mkdir -p $(OWN)
	@if $(CHECK_SPARES) --remove-island 0 > $(OWN)/check_spares_bad.log 2>&1; then \
		echo "the spare check passed a design with an island taken out"; exit 1; fi
	@grep -q "logic cells out of reach of every island" $(OWN)/check_spares_bad.log
	@grep -q "spares of the spare stage are gone" $(OWN)/check_spares_bad.log
	@echo "the spare check caught the missing island"

# The islands of the routed design, kinds and counts, for the integration notes
spare-table: $(FLOW)/6_final.odb
	$(CHECK_SPARES) --table doc/spare_islands_$(GRADE_NAME).rst | tail -3

# The delay of an ECO net against its length, from which the spares' reach follows
spare-reach: build/kit_update/withdrawn.txt
	python3 scripts/spare_reach.py --liberty build/kit_update/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
		--cell NAND2x1_ASAP7_75t_R --layer-rc build/kit_update/setRC.tcl --layers M2 M3 M4 \
		--budget $$(sed -n 's/^set setup_margin \([0-9]*\)$$/\1/p' $(GRADE_SETTINGS))

# Equivalence of the final netlist, as delivered (without physical cells), with the RTL in
# functional mode (scan_en low). Sign-off's rtl check leaves points that its proof can't
# decide to random cycles; this one proves every point or fails.
.PHONY: final-equivalence final-equivalence-fails
FINAL_VIEW := $(if $(GRADE),grade_$(GRADE_NAME),frozen)
FINAL_EQUIV := $(abspath $(shell realpath -m $(FLOW)))/final_equivalence

# final_equivalence(folder, netlist, log)
final_equivalence = rm -rf $(1) && mkdir -p $(1)/reference $(1)/netlist \
	&& $(call reference,$(RTL_COPY_FILES),$(1)/reference/$(TOP).v) > $(3).reference 2>&1 \
	&& python3 scripts/remove_scan_outputs.py $(2) > $(1)/netlist/$(TOP).v \
	&& cp -r $(FLOW)/synth/stages $(1)/stages \
	&& $(call equivalence_job,$(1)/job.yaml) \
	&& ( $(call equivalence,$(1)/job.yaml) ) > $(3) 2>&1

# The final netlist holds every flavour that the layout used, SLVT too on a grade.
final-equivalence final-equivalence-fails: private STD_LIBS = $(foreach flavour,$(CELL_FLAVOURS),\
	$(STD_LIB_DIR)/asap7sc7p5t_AO_$(flavour)VT_SS_nldm_211120.lib.gz \
	$(STD_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz \
	$(STD_LIB_DIR)/asap7sc7p5t_OA_$(flavour)VT_SS_nldm_211120.lib.gz \
	$(STD_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz \
	$(STD_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib)

final-equivalence: build/handoff/$(FINAL_VIEW)/$(TOP).v $(NETLIST)
	@mkdir -p $(OWN)
	$(call final_equivalence,$(FINAL_EQUIV),$<,$(abspath $(OWN))/final_equivalence.log) \
		|| { tail -30 $(OWN)/final_equivalence.log; exit 1; }
	@tail -5 $(OWN)/final_equivalence.log

# The check must fail on the final netlist with the buffer of one output made an inverter.
final-equivalence-fails: build/handoff/$(FINAL_VIEW)/$(TOP).v $(NETLIST)
	@mkdir -p $(OWN)
	python3 scripts/invert_output.py $< --port eng_treq_ready > $(OWN)/final_inverted.v
	@if $(call final_equivalence,$(FINAL_EQUIV)_bad,$(abspath $(OWN))/final_inverted.v,$(abspath $(OWN))/final_equivalence_bad.log); then \
		echo "the equivalence check passed a netlist with an output inverted"; exit 1; fi
	@grep -q "eng_treq_ready" $(OWN)/final_equivalence_bad.log
	@echo "the equivalence check caught the inverted output"

# A grade is built on the updated kit, so it is held to hold no withdrawn cell, as the ECO is.
signoff-own: xcheck xcheck-fails check-routed check-routed-fails check-vt check-vt-fails clock-report clock-report-fails \
	scan-shift scan-shift-fails timing-report timing-report-fails $(if $(GRADE),check-withdrawn check-withdrawn-fails) \
	$(if $(SPARES),check-spares check-spares-fails) final-equivalence final-equivalence-fails scan-enable scan-enable-fails

# From a clean checkout through GDS, then the sign-off command and the project's own checks,
# for the routed design, for its kit-update ECO, for each grade and for the grade with
# ENGINE_BLOCK, and the hand-off views of all of them. All run where one of them fails, so that
# one run gives every result. A grade is built after the 900 MHz slice, whose pins it takes,
# and after the ECO, whose RTL it is built from, and the grade with ENGINE_BLOCK after the
# grade, whose die and pins it keeps.
GRADES := 1000
# Grades that are also built with ENGINE_BLOCK (VARIANT=block)
BLOCK_GRADES := 1000

.PHONY: $(addprefix signoff-grade-,$(GRADES)) $(addprefix signoff-block-,$(BLOCK_GRADES))

ifeq ($(GRADE),)
signoff: gds
	$(MAKE) -k signoff-run signoff-own eco-signoff-run eco-own handoff $(addprefix signoff-grade-,$(GRADES)) \
		$(addprefix signoff-block-,$(BLOCK_GRADES))

$(addprefix signoff-grade-,$(GRADES)): signoff-grade-%: eco-rtl kit-update
	$(MAKE) GRADE=$* signoff

$(addprefix signoff-block-,$(BLOCK_GRADES)): signoff-block-%: eco-rtl kit-update
	$(MAKE) GRADE=$* design
	$(MAKE) GRADE=$* VARIANT=block signoff
else
signoff: gds
	$(MAKE) -k signoff-run signoff-own handoff
endif

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
signoff-run: $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/whole$(if $(GRADE),_$(GRADE_NAME)) $(SIGNOFF_FLAGS)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# One recipe builds the views of the frozen database (build/handoff/frozen), of the ECO's
# (build/handoff/eco) and, with GRADE given, of the grade's (build/handoff/grade_1000). A view
# is made from a database folder, the name of its last stage, its GDS, a Liberty folder and
# the extraction rules, so the ECO's can be given on the command line. Each view also has its
# constraints (HANDOFF_STEM_view: the mode's SDC is STEM.mode.sdc) and, for a grade, its
# layout settings, which name its Liberty flavours.

.PHONY: handoff handoff-frozen handoff-eco handoff-check-frozen handoff-check-eco handoff-check-fails \
	handoff-sdc-check-frozen handoff-sdc-check-eco handoff-sdc-check-fails handoff-sdc-scan-fails \
	$(if $(GRADE),handoff-grade_$(GRADE_NAME) handoff-check-grade_$(GRADE_NAME) handoff-sdc-check-grade_$(GRADE_NAME))

HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_STEM_frozen := constraints/$(TOP)
HANDOFF_STEM_eco := constraints/$(TOP)
ifneq ($(GRADE),)
HANDOFF_STEM_grade_$(GRADE_NAME) := $(basename $(basename $(FUNC_SDC)))
HANDOFF_SETTINGS_grade_$(GRADE_NAME) := GRADE_SETTINGS=$(GRADE_SETTINGS)
HANDOFF_STEM_grade_$(GRADE_NAME)_metal := $(HANDOFF_STEM_grade_$(GRADE_NAME))
HANDOFF_SETTINGS_grade_$(GRADE_NAME)_metal := GRADE_SETTINGS=$(GRADE_SETTINGS)
endif
# The functional constraints of a view's models: $(HANDOFF)/STEM.func.model.sdc
handoff_model_sdc = $(HANDOFF)/$(notdir $(HANDOFF_STEM_$(1))).func.model.sdc

HANDOFF_ECO_FLOW ?= build/eco
HANDOFF_ECO_STAGE ?= 6_final
HANDOFF_ECO_GDS ?= $(HANDOFF_ECO_FLOW)/final.gds
HANDOFF_ECO_LIB_DIR ?= build/kit_update/lib
HANDOFF_ECO_RULES ?= build/kit_update/rcx_patterns.rules

# The check compares the models with the block at the SDC's output load. A timer adds an
# output pin's own capacitance in the model (0.26 to 0.84 fF, the port's net inside the block)
# to that load, and the model's load index counts it too, so the check reads clock-to-output
# at the sum; at the SDC's load alone it read up to 3.1 ps short. Read at the sum, between table
# points, the largest difference on the frozen, ECO and grade views was 1.06 ps (late at SS),
# so 2 ps is allowed.
# Setup and hold are read at a table point. The resets are bounded by a path delay from
# the pin, which a setup arc of the model can't carry, so they are listed and not compared.
HANDOFF_LOAD := 4
HANDOFF_TOLERANCE := 2
HANDOFF_ASYNC_PORTS := core_rst_n ring_rst_n

# The abstract obstructs every signal layer whole, and carries the supply pins on M9.
HANDOFF_LAYERS := --tech-lef $(TECH_LEF) --top-signal-layer M7 --supply-layer M9

# The delivered SDC files hold each reference register's clock arrival as a number rounded
# to 0.001 ps, and both sessions write slacks rounded to 0.001 ps, so rounding alone can
# move a slack by 0.0015 ps. The largest difference measured on both databases, every mode
# and corner, was 0.001 ps, and 0.01 ps is allowed. A number gets no clock reconvergence
# credit, so a path into an output loses the credit between its launching register and
# the reference register (up to 34.7 ps on the ring outputs at SS). Ports and clock pairs
# are therefore compared with the credit off in both sessions. With it on, the design's
# worst setup and hold must still agree, and no port may come out looser than the block.
HANDOFF_SDC_TOLERANCE := 0.01

# The shift tolerance between the clock pins comes from the flow's timer, which has read
# hold between the two clocks up to 4.2 ps better than sign-off (doc/plan.rst, Timing
# repair and routing), so that much is taken off both directions.
HANDOFF_TIMER_ALLOWANCE := 4.2
HANDOFF_COMMIT := $(shell git describe --always --dirty)
HANDOFF_SDC_CASES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))

# The models are written without the inputs' driving cell, which would be counted into
# every arc, clock ports included.
$(HANDOFF)/%.func.model.sdc: constraints/%.func.sdc
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell' $< || { echo "$< has no set_driving_cell to take out"; exit 1; }
	grep -v '^set_driving_cell' $< > $@

# handoff_env(view folder, database folder, stage, Liberty folder, corner)
handoff_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(2) HANDOFF_DIR=$(1) HANDOFF_STAGE=$(3) \
	HANDOFF_LIB_DIR=$(4) HANDOFF_CORNER=$(5) HANDOFF_SDC=$(call handoff_model_sdc,$(notdir $(1))) \
	$(HANDOFF_SETTINGS_$(notdir $(1)))

# block_timing(view, database folder, stage, Liberty folder, mode, corner, figures)
block_timing = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(2) TIMING_STAGE=$(3) TIMING_LIB_DIR=$(4) TIMING_CORNER=$(6) \
	TIMING_SDC=$(HANDOFF_STEM_$(1)).$(5).sdc TIMING_SPEF=$(2)/$(3).spef TIMING_CSV=$(7) $(HANDOFF_SETTINGS_$(1)) \
	$(call layout,flow/timing_report.tcl)

# delivered_sdc(view folder, database folder, stage, Liberty folder, mode, corner, environment)
delivered_sdc = $(call handoff_env,$(1),$(2),$(3),$(4),$(6)) SDC_SOURCE=$(HANDOFF_STEM_$(notdir $(1))).$(5).sdc \
	SDC_SPEF=$(2)/$(3).spef SDC_OUTPUT=$(1)/$(TOP).$(5).$(6).sdc SDC_COMMIT=$(HANDOFF_COMMIT) $(7) \
	$(call layout,flow/handoff_sdc.tcl)

# sdc_session(view folder, Liberty folder, SDC, corner, figures): the delivered netlist and
# extraction only, with no database
sdc_session = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(1) HANDOFF_LIB_DIR=$(2) HANDOFF_CORNER=$(4) SDC_DELIVERED=$(3) \
	$(HANDOFF_SETTINGS_$(notdir $(1))) SDC_NETLIST=$(1)/$(TOP).v SDC_SPEF=$(1)/$(TOP).$(4).spef SDC_FIGURES=$(5) $(call layout,flow/handoff_sdc_check.tcl)

# handoff_views(view, database folder, stage, GDS, Liberty folder, extraction rules)
define handoff_views
$(HANDOFF)/$(1)/$(TOP).gds: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(TOP).lef $(HANDOFF)/$(1)/$(TOP).v $(HANDOFF)/$(1)/$(TOP).lvs.v &: $(2)/$(3).odb \
		flow/handoff_physical.tcl flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS)
	@mkdir -p $(HANDOFF)/$(1)/logs
	$$(call handoff_env,$(HANDOFF)/$(1),$(2),$(3),,) $$(call layout,flow/handoff_physical.tcl) \
		> $(HANDOFF)/$(1)/logs/physical.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/logs/physical.log; exit 1; }
	@grep "^handoff:" $(HANDOFF)/$(1)/logs/physical.log

# The kit has one set of extraction rules, so one extraction serves every corner.
$(HANDOFF)/$(1)/$(TOP).spef: $(2)/$(3).odb $(6) flow/handoff_extract.tcl
	@mkdir -p $(HANDOFF)/$(1)/logs
	$$(call handoff_env,$(HANDOFF)/$(1),$(2),$(3),,) HANDOFF_RULES=$(6) $$(call layout,flow/handoff_extract.tcl) \
		> $(HANDOFF)/$(1)/logs/extract.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/logs/extract.log; exit 1; }

$(HANDOFF)/$(1)/$(TOP).%.spef: $(HANDOFF)/$(1)/$(TOP).spef
	cp $$< $$@

$(HANDOFF)/$(1)/$(TOP).%.lib: $(2)/$(3).odb $(HANDOFF)/$(1)/$(TOP).%.spef $(5) $(call handoff_model_sdc,$(1)) \
		flow/handoff_common.tcl flow/handoff_timing.tcl
	@mkdir -p $(HANDOFF)/$(1)/logs
	$$(call handoff_env,$(HANDOFF)/$(1),$(2),$(3),$(5),$$*) $$(call layout,flow/handoff_timing.tcl) \
		> $(HANDOFF)/$(1)/logs/timing.$$*.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/logs/timing.$$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF)/$(1)/logs/timing.$$*.log

# The block's own timing in each mode and corner, on the database and its extraction, with
# the committed constraints
$(HANDOFF)/$(1)/check/block.%.csv: $(2)/$(3).odb $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_STEM_$(1)).$(mode).sdc) \
		flow/timing_report.tcl flow/timing_figures.tcl flow/libraries.tcl
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/logs
	$$(call block_timing,$(1),$(2),$(3),$(5),$$(word 1,$$(subst ., ,$$*)),$$(word 2,$$(subst ., ,$$*)),$$@.part) \
		> $(HANDOFF)/$(1)/logs/block.$$*.log 2>&1 || { tail -5 $(HANDOFF)/$(1)/logs/block.$$*.log; exit 1; }
	@mv $$@.part $$@
	@grep -h "^timing_report: [^ ]* [A-Z]* \(setup\|hold\) " $(HANDOFF)/$(1)/logs/block.$$*.log

$(HANDOFF)/$(1)/check/shift_clock_tolerance.csv: $(HANDOFF)/$(1)/check/block.shift.SS.csv \
		$(HANDOFF)/$(1)/check/block.shift.FF.csv scripts/shift_clock_tolerance.py
	python3 scripts/shift_clock_tolerance.py --corner SS $(HANDOFF)/$(1)/check/block.shift.SS.csv \
		--corner FF $(HANDOFF)/$(1)/check/block.shift.FF.csv --allowance-ps $(HANDOFF_TIMER_ALLOWANCE) --output $$@

# Stand-alone constraints of each mode and corner
$(HANDOFF)/$(1)/$(TOP).func.%.sdc: $(2)/$(3).odb $(HANDOFF_STEM_$(1)).func.sdc flow/handoff_sdc.tcl flow/libraries.tcl
	@mkdir -p $(HANDOFF)/$(1)/logs
	$$(call delivered_sdc,$(HANDOFF)/$(1),$(2),$(3),$(5),func,$$*,) > $(HANDOFF)/$(1)/logs/sdc.func.$$*.log 2>&1 \
		|| { tail -5 $(HANDOFF)/$(1)/logs/sdc.func.$$*.log; exit 1; }
	@grep -h "^handoff_sdc:" $(HANDOFF)/$(1)/logs/sdc.func.$$*.log

$(HANDOFF)/$(1)/$(TOP).shift.%.sdc: $(2)/$(3).odb $(HANDOFF_STEM_$(1)).shift.sdc flow/handoff_sdc.tcl flow/libraries.tcl \
		$(HANDOFF)/$(1)/check/shift_clock_tolerance.csv
	@mkdir -p $(HANDOFF)/$(1)/logs
	$$(call delivered_sdc,$(HANDOFF)/$(1),$(2),$(3),$(5),shift,$$*,SDC_SHIFT_TOLERANCE=$(HANDOFF)/$(1)/check/shift_clock_tolerance.csv \
		SDC_TIMER_ALLOWANCE=$(HANDOFF_TIMER_ALLOWANCE)) \
		> $(HANDOFF)/$(1)/logs/sdc.shift.$$*.log 2>&1 || { tail -5 $(HANDOFF)/$(1)/logs/sdc.shift.$$*.log; exit 1; }
	@grep -h "^handoff_sdc:" $(HANDOFF)/$(1)/logs/sdc.shift.$$*.log

# Each delivered SDC is scanned before the fresh session reads it, so that a file that
# still sources one never reaches the timer.
$(HANDOFF)/$(1)/check/delivered.%.csv: $(HANDOFF)/$(1)/$(TOP).%.sdc $(HANDOFF)/$(1)/$(TOP).v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(TOP).$(corner).spef) \
		flow/handoff_sdc_check.tcl flow/timing_figures.tcl flow/libraries.tcl scripts/check_handoff_sdc.py
	@mkdir -p $$(@D)
	python3 scripts/check_handoff_sdc.py --scan $$<
	$$(call sdc_session,$(HANDOFF)/$(1),$(5),$$<,$$(word 2,$$(subst ., ,$$*)),$$@.part) \
		> $(HANDOFF)/$(1)/logs/delivered.$$*.log 2>&1 || { tail -5 $(HANDOFF)/$(1)/logs/delivered.$$*.log; exit 1; }
	@mv $$@.part $$@

handoff-sdc-check-$(1): $(foreach case,$(HANDOFF_SDC_CASES),$(HANDOFF)/$(1)/check/block.$(case).csv \
		$(HANDOFF)/$(1)/check/delivered.$(case).csv) scripts/check_handoff_sdc.py
	python3 scripts/check_handoff_sdc.py --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
		--tolerance-ps $(HANDOFF_SDC_TOLERANCE) --warning '$(timer_warning)' \
		$(foreach case,$(HANDOFF_SDC_CASES),--case $(subst ., ,$(case)) $(HANDOFF)/$(1)/$(TOP).$(case).sdc \
		$(HANDOFF)/$(1)/check/block.$(case).csv $(HANDOFF)/$(1)/check/delivered.$(case).csv \
		$(HANDOFF)/$(1)/logs/delivered.$(case).log) > $(HANDOFF)/$(1)/check/sdc_report.txt \
		|| { cat $(HANDOFF)/$(1)/check/sdc_report.txt; exit 1; }
	@cat $(HANDOFF)/$(1)/check/sdc_report.txt

$(HANDOFF)/$(1)/check/ports.%.csv: $(HANDOFF)/$(1)/$(TOP).%.lib flow/handoff_port_timing.tcl
	@mkdir -p $$(@D)
	$$(call handoff_env,$(HANDOFF)/$(1),$(2),$(3),$(5),$$*) HANDOFF_PORT_TIMING=$$@ \
		$$(call layout,flow/handoff_port_timing.tcl) > $(HANDOFF)/$(1)/logs/ports.$$*.log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(1)/logs/ports.$$*.log; exit 1; }

handoff-check-$(1): $(HANDOFF)/$(1)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/check/ports.$(corner).csv) \
		scripts/check_handoff.py handoff-sdc-check-$(1)
	python3 scripts/check_handoff.py --top $(TOP) --def $(2)/$(3).def --lef $(HANDOFF)/$(1)/$(TOP).lef $(HANDOFF_LAYERS) \
		$(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF)/$(1)/$(TOP).$(corner).lib \
		$(HANDOFF)/$(1)/check/ports.$(corner).csv) --load $(HANDOFF_LOAD) --tolerance-ps $(HANDOFF_TOLERANCE) \
		--asynchronous $(HANDOFF_ASYNC_PORTS) > $(HANDOFF)/$(1)/check/report.txt \
		|| { cat $(HANDOFF)/$(1)/check/report.txt; exit 1; }
	@cat $(HANDOFF)/$(1)/check/report.txt

handoff-$(1): $(HANDOFF)/$(1)/$(TOP).gds $(HANDOFF)/$(1)/$(TOP).lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(TOP).$(corner).lib $(HANDOFF)/$(1)/$(TOP).$(corner).spef) \
		$(foreach case,$(HANDOFF_SDC_CASES),$(HANDOFF)/$(1)/$(TOP).$(case).sdc) handoff-check-$(1)
	@ls -l $(HANDOFF)/$(1)/$(TOP).* $(HANDOFF)/$(1)/check/shift_clock_tolerance.csv
endef

ifeq ($(GRADE),)
$(eval $(call handoff_views,frozen,$(FLOW),6_final,$(GDS),$(LIB_DIR),$(PLATFORM_DIR)/rcx_patterns.rules))
$(eval $(call handoff_views,eco,$(HANDOFF_ECO_FLOW),$(HANDOFF_ECO_STAGE),$(HANDOFF_ECO_GDS),$(HANDOFF_ECO_LIB_DIR),$(HANDOFF_ECO_RULES)))

handoff: handoff-frozen handoff-eco handoff-sdc-check-fails
else
# The grade on the updated kit: its Liberty and extraction rules, as sign-off reads them, and
# the grade with the change in metal (make metal-handoff), with the grade's constraints
$(eval $(call handoff_views,grade_$(GRADE_NAME),$(FLOW),6_final,$(GDS),build/kit_update/lib,build/kit_update/rcx_patterns.rules))
$(eval $(call handoff_views,grade_$(GRADE_NAME)_metal,$(FLOW)_metal,6_final,$(FLOW)_metal/final.gds,build/kit_update/lib,build/kit_update/rcx_patterns.rules))

.PHONY: metal-handoff
handoff: handoff-grade_$(GRADE_NAME)
metal-handoff: handoff-grade_$(GRADE_NAME)_metal
endif

# The check must fail on a LEF with a pin moved, the wrong size, a keep-out layer left
# open, a hole in the M3 obstruction and an implant layer, and on a model with one
# clock-to-output scaled by 1.2.
handoff-check-fails:
	@mkdir -p $(HANDOFF)
	@if python3 scripts/check_handoff.py --top handoff_bad --def tests/cases/handoff_bad.def --lef tests/cases/handoff_bad.lef \
		$(HANDOFF_LAYERS) --corner SS tests/cases/handoff_bad.lib tests/cases/handoff_bad_ports.csv --load $(HANDOFF_LOAD) \
		--tolerance-ps $(HANDOFF_TOLERANCE) > $(HANDOFF)/check_bad.log 2>&1; then \
		echo "the hand-off check passed bad views"; exit 1; fi
	@grep -q "LEF size 20.0 x 30.5 at (0.0, 0.0), DEF die 20.0000 x 30.0000" $(HANDOFF)/check_bad.log
	@grep -q "pin data_in on M5 is 0.200 um from its DEF place" $(HANDOFF)/check_bad.log
	@grep -q "M4 blockage .* is not obstructed in the LEF" $(HANDOFF)/check_bad.log
	@grep -q "M3 is open at 9.000 9.000 10.000 10.000" $(HANDOFF)/check_bad.log
	@grep -q "layer LVTN (IMPLANT) is in the LEF" $(HANDOFF)/check_bad.log
	@grep -q "SS: data_out late is 72.0 ps in the model and 60.0 ps in the block" $(HANDOFF)/check_bad.log
	@echo "the hand-off check caught the bad views"

# The SDC check must fail on a delivered file that still sources one, and on one with a
# core_clk input delay 50 ps larger. Both are made here from the frozen database's func SS
# file, so the target needs the database and runs in make handoff, not in CI.
HANDOFF_SDC_BAD := $(HANDOFF)/bad_sdc

handoff-sdc-check-fails: $(HANDOFF)/frozen/$(TOP).func.SS.sdc $(HANDOFF)/frozen/check/block.func.SS.csv \
		$(HANDOFF)/frozen/$(TOP).v $(HANDOFF)/frozen/$(TOP).SS.spef scripts/sdc_bad_copies.py
	@rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)/sourced $(HANDOFF_SDC_BAD)/late
	python3 scripts/sdc_bad_copies.py $< --sourced $(HANDOFF_SDC_BAD)/sourced/$(TOP).func.SS.sdc \
		--late $(HANDOFF_SDC_BAD)/late/$(TOP).func.SS.sdc --clock core_clk --by 50
	@if python3 scripts/check_handoff_sdc.py --scan $(HANDOFF_SDC_BAD)/sourced/$(TOP).func.SS.sdc \
		> $(HANDOFF_SDC_BAD)/sourced.log 2>&1; then \
		echo "the SDC check passed a delivered file that sources one"; exit 1; fi
	@grep -q "sources a file: source /opt/signoff/sdc.tcl" $(HANDOFF_SDC_BAD)/sourced.log
	$(call sdc_session,$(HANDOFF)/frozen,$(LIB_DIR),$(HANDOFF_SDC_BAD)/late/$(TOP).func.SS.sdc,SS,$(HANDOFF_SDC_BAD)/late.csv) \
		> $(HANDOFF_SDC_BAD)/late_session.log 2>&1 || { tail -5 $(HANDOFF_SDC_BAD)/late_session.log; exit 1; }
	@if python3 scripts/check_handoff_sdc.py --modes func --corners SS --tolerance-ps $(HANDOFF_SDC_TOLERANCE) \
		--warning '$(timer_warning)' --case func SS $(HANDOFF_SDC_BAD)/late/$(TOP).func.SS.sdc \
		$(HANDOFF)/frozen/check/block.func.SS.csv $(HANDOFF_SDC_BAD)/late.csv $(HANDOFF_SDC_BAD)/late_session.log \
		> $(HANDOFF_SDC_BAD)/late.log 2>&1; then \
		echo "the SDC check passed a delivered file with an input delay 50 ps late"; exit 1; fi
	@grep -q "func SS: input eng_treq_valid setup slack is .* (-\(49.999\|50.00[01]\) ps" $(HANDOFF_SDC_BAD)/late.log
	@echo "the SDC check caught the sourced file and the late input delay"

# The scan alone, on a hand-written file, needs no database and runs in CI.
handoff-sdc-scan-fails:
	@mkdir -p $(HANDOFF)
	@if python3 scripts/check_handoff_sdc.py --scan tests/cases/handoff_sdc_bad.sdc > $(HANDOFF)/sdc_scan_bad.log 2>&1; then \
		echo "the SDC scan passed a file that sources the helper"; exit 1; fi
	@grep -q "line 3 sources a file: source /opt/signoff/sdc.tcl" $(HANDOFF)/sdc_scan_bad.log
	@grep -q "line 5: 'set' is not an SDC command" $(HANDOFF)/sdc_scan_bad.log
	@grep -q "line 9 uses a Tcl variable" $(HANDOFF)/sdc_scan_bad.log
	@grep -q "line 11: '\[expr' is not an object query" $(HANDOFF)/sdc_scan_bad.log
	@grep -q "line 12 expands a Tcl list" $(HANDOFF)/sdc_scan_bad.log
	@echo "the SDC scan caught the sourced helper and the Tcl lines"

# ---------------------------------------------------------------------------
# Tests of function, and the CI entry point
# ---------------------------------------------------------------------------

.PHONY: ci tools-present test-model xcheck xcheck-fails bench model

KIT_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK := build/xcheck$(if $(GRADE),_$(GRADE_NAME))

tools-present:
	@for command in $(TOOL_COMMANDS); do \
		command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; done
	@test -f $(KIT_CELLS) || { echo "missing kit cell models: $(KIT_CELLS)"; exit 1; }

# The change's model tests read its patched copy of the model.
test-model: change
	python3 -m pytest -q -p no:cacheprovider tests/

$(XCHECK)/files.f: $(GRADE_RTL) FORCE
	@mkdir -p $(XCHECK)
	@python3 scripts/rtl_files.py $(if $(GRADE_RTL),--design $(GRADE_RTL)) | tr ' ' '\n' > $@
	@ls rtl/models/*.sv >> $@
	@echo $(KIT_CELLS) >> $@
	@echo tests/xcheck_tb.sv >> $@

# No control output is unknown once reset has acted, and the check fails without a reset
xcheck: $(XCHECK)/files.f
	$(call fourstate,$<,xcheck_tb,) > $(XCHECK)/run.log 2>&1 || { tail -20 $(XCHECK)/run.log; exit 1; }
	@grep "XCHECK PASS" $(XCHECK)/run.log

xcheck-fails: $(XCHECK)/files.f
	@if $(call fourstate,$<,xcheck_tb,+no_reset) > $(XCHECK)/no_reset.log 2>&1; then \
		echo "the four-state check passed a slice that was never reset"; exit 1; fi
	@grep -q "unknown control output after reset" $(XCHECK)/no_reset.log
	@echo "the four-state check caught the missing reset"

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff/bench

# Bench runs with the RTL's assertions, each from a random start of the slice's flops, the reset
# synchronizers' included. A run fails on a failed assertion, an error of the simulator, a time-out
# or a last line other than BENCH PASS.
.PHONY: bench-assert bench-assert-fails

BENCH_ASSERT := build/bench_assert
BENCH_ASSERT_RUNS := queue refuse reset misses hostinv check_behind_lookups walker_order flush_after_timeout read_across_reset
BENCH_ASSERT_SEEDS := 1 2
BENCH_ASSERT_JOBS := 4
BENCH_ASSERT_SECONDS := 600
BENCH_ASSERT_LOGS := $(foreach seed,$(BENCH_ASSERT_SEEDS),$(foreach run,$(BENCH_ASSERT_RUNS),$(BENCH_ASSERT)/$(run).$(seed).log))

$(BENCH_ASSERT)/files.f: FORCE
	@mkdir -p $(BENCH_ASSERT)
	@printf '%s\n' $(KIT_CELLS) rtl/models/*.sv $$(python3 scripts/rtl_files.py) $$(python3 scripts/rtl_files.py --bench) > $@

# assert_run(file list, start, seed, run, log)
assert_run = timeout $(BENCH_ASSERT_SECONDS) $(call two_state,$(1),iommu_slice_tb,$(TOP),$(2),$(3),+test=$(4)) > $(5) 2>&1 \
	&& ! grep -q "$(assertion_failed)\|BENCH FAIL" $(5) && test "$$(tail -1 $(5))" = "BENCH PASS"

bench-assert: $(BENCH_ASSERT)/files.f
	@$(MAKE) --no-print-directory -k -j $(BENCH_ASSERT_JOBS) $(BENCH_ASSERT_LOGS)

# A log is named RUN.SEED.log
log_run = $(basename $(1))
log_seed = $(subst .,,$(suffix $(1)))

$(BENCH_ASSERT)/%.log: $(BENCH_ASSERT)/files.f FORCE
	@$(call assert_run,$<,random:$(call log_seed,$*),$(call log_seed,$*),$(call log_run,$*),$@) \
		|| { $(call failed_assertions,$@) | sort | uniq -c; tail -3 $@; echo "$(call log_run,$*), seed $(call log_seed,$*): FAIL"; exit 1; }
	@echo "$(call log_run,$*), seed $(call log_seed,$*): BENCH PASS, no assertion failed"

# Checks alone, each setting a new access-mask bit, on every cycle: a listed miss (signoff/pending),
# so the run is not among sign-off's and this target fails while the rate stays below one a cycle.
.PHONY: bench-new-bits-rate
bench-new-bits-rate: $(BENCH_ASSERT)/files.f
	@$(call assert_run,$<,random:1,1,check_new_bits_rate,$(BENCH_ASSERT)/check_new_bits_rate.log); status=$$?; \
		grep -h "FIGURE new_bit_checks_per_kcycle" $(BENCH_ASSERT)/check_new_bits_rate.log || echo "no figure in the log"; \
		exit $$status

# Requests that set new mask bits all in one tracker way, offered on every cycle: checks alone,
# checks with a lookup of another way after every fourth, and lookups alone. The listed miss
# (signoff/pending), so the run is not among sign-off's and this target fails while any of the
# three stays below one request a cycle.
.PHONY: bench-one-way-rate
bench-one-way-rate: $(BENCH_ASSERT)/files.f
	@$(call assert_run,$<,random:1,1,check_one_way_rate,$(BENCH_ASSERT)/check_one_way_rate.log); status=$$?; \
		grep -h "FIGURE one_way" $(BENCH_ASSERT)/check_one_way_rate.log || echo "no figure in the log"; \
		exit $$status

# Checks that set new mask bits in tracker way 3, paired one for one with lookups that hit way 2,
# over four frame layouts and twelve lags between the two streams. The run is among sign-off's,
# and the target fails when any stream stays below one request a cycle.
.PHONY: bench-paired-rate
bench-paired-rate: $(BENCH_ASSERT)/files.f
	@$(call assert_run,$<,random:1,1,check_paired_rate,$(BENCH_ASSERT)/check_paired_rate.log); status=$$?; \
		grep -h "FIGURE paired_rate" $(BENCH_ASSERT)/check_paired_rate.log || echo "no figure in the log"; \
		exit $$status

# The check must fail on a copy of the RTL whose tracker request queue count has lost its reset.
# From a start of all ones the count comes out of reset at 7 with nothing issued, which the
# tracker's credit assertion must report.
BENCH_FAULT := $(BENCH_ASSERT)/fault
BENCH_FAULT_RTL := rtl/iommu_tracker_queue.sv

bench-assert-fails: $(BENCH_ASSERT)/files.f
	@rm -rf $(BENCH_FAULT) && mkdir -p $(BENCH_FAULT)
	@cp $(BENCH_FAULT_RTL) $(BENCH_FAULT)/
	@patch -s $(BENCH_FAULT)/$(notdir $(BENCH_FAULT_RTL)) tests/cases/tracker_queue_count_unreset.patch
	@sed 's|^$(BENCH_FAULT_RTL)$$|$(BENCH_FAULT)/$(notdir $(BENCH_FAULT_RTL))|' $< > $(BENCH_FAULT)/files.f
	@grep -qx "$(BENCH_FAULT)/$(notdir $(BENCH_FAULT_RTL))" $(BENCH_FAULT)/files.f \
		|| { echo "the file list does not name the patched copy"; exit 1; }
	@if $(call assert_run,$(BENCH_FAULT)/files.f,1,1,reset,$(BENCH_FAULT)/reset.log); then \
		echo "the assertion run passed a request queue count without reset"; exit 1; fi
	@$(call failed_assertions,$(BENCH_FAULT)/reset.log) | grep -qx "iommu_slice_tb.dut.u_tracker.credit_bound" \
		|| { echo "the run failed, but not on the tracker's credit assertion"; tail -3 $(BENCH_FAULT)/reset.log; exit 1; }
	@echo "the assertion run caught the request queue count without reset"

model:
	bash model/murphi/run.sh

# The sign-off command's checks of the RTL and bench need no layout, so they run beside the
# flow's part, which runs in order.
.PHONY: ci-signoff ci-layout
ci: tools-present test-model xcheck xcheck-fails bench-assert bench-assert-fails change-bench-assert change-bench-assert-fails build/kit_update/withdrawn.txt
	$(MAKE) -j2 --output-sync=line ci-signoff ci-layout

ci-signoff:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) --no-print-directory change-bench

ci-layout:
	$(MAKE) -j1 ci-flow check-floorplan check-floorplan-fails check-routed-fails check-vt-fails handoff-check-fails \
		handoff-sdc-scan-fails equivalence early kit-update-fails check-withdrawn-fails eco-changes-fails eco-floorplan-fails \
		correlation-fails

# The README's picture of the routed layout, without the supply grid
doc/images/layout.png: $(FLOW)/6_final.odb flow/picture.tcl
	@mkdir -p doc/images
	PICTURE_WIDTH=480 $(call picture,$(FLOW)/6_final.def,$@) > $(LOGS)/layout_picture.log 2>&1 \
		|| { tail -20 $(LOGS)/layout_picture.log; exit 1; }

# The grade's routed layout with its spare islands marked, without wires (runs/grade_spares.rst)
runs/images/grade_$(GRADE)_spares.png: $(FLOW)/6_final.odb flow/picture.tcl
	@mkdir -p runs/images
	PICTURE_WIDTH=700 PICTURE_SPARES=1 $(call picture,$(FLOW)/6_final.def,$@) > $(LOGS)/spares_picture.log 2>&1 \
		|| { tail -20 $(LOGS)/spares_picture.log; exit 1; }

# The README's picture of the placement, drawn from the placed DEF
doc/images/placement.png: $(FLOW)/3_4_place_detail.odb flow/picture.tcl
	@mkdir -p doc/images
	PICTURE_WIDTH=360 $(call picture,$(FLOW)/3_4_place_detail.def,$@) > $(LOGS)/readme_picture.log 2>&1 \
		|| { tail -20 $(LOGS)/readme_picture.log; exit 1; }

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
# Every chain of the routed netlist shifts in scan mode, with the lengths and polarities that
# its own connections give. The check must fail on a copy with one chain's stitch broken.

.PHONY: scan-shift scan-shift-fails

SCAN := build/scan$(if $(GRADE),_$(GRADE_NAME))
SCAN_THREADS := 4
SCAN_BROKEN_CHAIN := 5
SCAN_CELLS := $(foreach group,INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101,\
	$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)

# scan_copy(folder, options, netlist): the traced chains, the netlist copy and the file list in that
# folder, from the flow's final netlist unless another is given
scan_copy = mkdir -p $(1) && python3 scripts/scan_chains.py $(or $(3),$(FLOW)/6_final.v) --settings flow/settings.tcl \
	--package $(1)/scan_chains_pkg.sv --simulation-netlist $(1)/$(TOP).v $(2) > $(1)/chains.log \
	&& printf '%s\n' $(SCAN_CELLS) rtl/models/*.sv $(1)/$(TOP).v $(1)/scan_chains_pkg.sv tests/scan_shift_tb.sv > $(1)/files.f

scan-shift: $(FLOW)/6_final.odb
	@$(call scan_copy,$(SCAN)/final,)
	$(call fourstate_threads,$(SCAN)/final/files.f,scan_shift_tb,,$(SCAN_THREADS)) > $(SCAN)/final/run.log 2>&1 \
		|| { tail -25 $(SCAN)/final/run.log; exit 1; }
	@grep "^chain" $(SCAN)/final/run.log
	@grep "SCAN SHIFT PASS" $(SCAN)/final/run.log

scan-shift-fails: $(FLOW)/6_final.odb
	@$(call scan_copy,$(SCAN)/broken,--swap $(SCAN_BROKEN_CHAIN))
	@grep swapped $(SCAN)/broken/chains.log
	@if $(call fourstate_threads,$(SCAN)/broken/files.f,scan_shift_tb,,$(SCAN_THREADS)) > $(SCAN)/broken/run.log 2>&1; then \
		echo "the scan shift passed a netlist with a broken chain"; exit 1; fi
	@grep "^chain  *$(SCAN_BROKEN_CHAIN) .* FAIL" $(SCAN)/broken/run.log
	@echo "the scan shift caught the broken chain"

# ---------------------------------------------------------------------------
# Kit-update ECO
# ---------------------------------------------------------------------------
# The ECO starts from the frozen routed design in FROZEN and never rebuilds it, so that it can
# start from a copy of another build. Its stages are redone when the content of the frozen
# database, the updated kit or the ECO's scripts changes.

.PHONY: kit-update kit-update-fails eco-rtl eco eco-own eco-signoff-run eco-slack-frozen check-withdrawn check-withdrawn-fails eco-changes \
	eco-changes-fails eco-floorplan eco-floorplan-fails eco-equivalence eco-clock-report eco-gate-balance eco-ir-estimate \
	eco-check-vt eco-scan-shift

FROZEN ?= build/flow
ECO := build/eco
KIT := build/kit_update
ECO_LOGS := $(ECO)/logs
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FROZEN) FROZEN_DIR=$(FROZEN) ECO_DIR=$(ECO) KIT_DIR=$(KIT) \
	FLOW_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) $(if $(ECO_HOOKS),ECO_HOOKS=$(ECO_HOOKS))
ECO_SCRIPTS := flow/eco.tcl flow/eco_split.tcl flow/hold_eco.tcl $(LAYOUT_COMMON) $(SHIFT_SDC) $(ECO_HOOKS)

# The updated kit: Liberty without the withdrawn cells, layer RC and extraction rules
kit-update: $(KIT)/withdrawn.txt

$(KIT)/withdrawn.txt: scripts/kit_update.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
	python3 scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT) --list $(KIT)/withdrawn.rst \
		> $(KIT).log 2>&1 || { tail -5 $(KIT).log; exit 1; }
	@tail -1 $(KIT).log

# The update must stop on a kit in which it finds nothing to change: here extraction rules
# cut to their header.
kit-update-fails:
	@rm -rf $(KIT)_bad && mkdir -p $(KIT)_bad
	@ln -s $(PLATFORM_DIR)/lib $(KIT)_bad/lib && cp $(PLATFORM_DIR)/setRC.tcl $(KIT)_bad/
	@head -8 $(PLATFORM_DIR)/rcx_patterns.rules > $(KIT)_bad/rcx_patterns.rules
	@if python3 scripts/kit_update.py --platform $(KIT)_bad --out $(KIT)_bad/out > $(KIT)_bad/run.log 2>&1; then \
		echo "the kit update passed extraction rules without capacitance tables"; exit 1; fi
	@grep -q "no capacitance table found for metal levels \[2, 3, 4, 5, 6, 7\]" $(KIT)_bad/run.log
	@echo "the kit update stopped on the rules without tables"

# The table of doc/eco.rst, as the script finds the withdrawn cells
doc/eco_withdrawn.rst: $(KIT)/withdrawn.txt
	cp $(KIT)/withdrawn.rst $@

# The RTL of the ECO: a copy of the frozen RTL with the patches in eco/, and a design
# description that names the copy
ECO_RTL := $(ECO)/rtl
ECO_PATCHES := $(wildcard eco/*.patch)

eco-rtl: $(ECO)/design.json

$(ECO)/design.json: design.json $(wildcard rtl/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_RTL) && mkdir -p $(ECO) && cp -r rtl $(ECO_RTL)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO) < $$patch || exit 1; done
	python3 -c 'import json; design = json.load(open("design.json")); \
		design["files"] = ["$(ECO)/" + name for name in design["files"]]; \
		json.dump(design, open("$@", "w"), indent=2)'

# eco_stage(output, inputs, environment): one run of flow/eco.tcl
define eco_stage
$(ECO)/$(1): $(ECO)/$(1).inputs
	$(ECO_ENV) $(3) $$(call layout,flow/eco.tcl) > $(ECO_LOGS)/$(subst .,_,$(1)).log 2>&1 \
		|| { tail -30 $(ECO_LOGS)/$(subst .,_,$(1)).log; exit 1; }
	@grep -h "^eco: [0-9]\|^eco: .* ps" $(ECO_LOGS)/$(subst .,_,$(1)).log | grep -v "^eco: swapped" | tail -6 || true

$(ECO)/$(1).inputs: $(KIT)/withdrawn.txt $(addprefix $(ECO)/,$(2)) FORCE
	@test -f $(FROZEN)/6_final.odb || { echo "no frozen routed database in $(FROZEN)"; exit 1; }
	@mkdir -p $(ECO_LOGS)
	@python3 scripts/stage_hash.py $$@ $(FROZEN)/6_final.odb $(KIT)/withdrawn.txt $(KIT)/rcx_patterns.rules \
		$(KIT)/setRC.tcl $(addprefix $(ECO)/,$(2)) $(ECO_SCRIPTS) $(3)
endef

$(eval $(call eco_stage,0_frozen.spef,,ECO_STEP=extract ECO_STAGE=0_frozen))
$(eval $(call eco_stage,1_swap.odb,0_frozen.spef,ECO_STEP=swap))
$(eval $(call eco_stage,1_swap.spef,1_swap.odb,ECO_STEP=extract ECO_STAGE=1_swap))
$(eval $(call eco_stage,2_repair.odb,1_swap.spef,ECO_STEP=repair ECO_FROM=1_swap ECO_STAGE=2_repair))
$(eval $(call eco_stage,2_repair.spef,2_repair.odb,ECO_STEP=extract ECO_STAGE=2_repair))
$(eval $(call eco_stage,3_repair.odb,2_repair.spef,ECO_STEP=repair ECO_FROM=2_repair ECO_STAGE=3_repair))
$(eval $(call eco_stage,3_repair.spef,3_repair.odb,ECO_STEP=extract ECO_STAGE=3_repair))
$(eval $(call eco_stage,4_hold.odb,3_repair.spef,ECO_STEP=hold ECO_FROM=3_repair ECO_STAGE=4_hold))
$(eval $(call eco_stage,6_final.odb,4_hold.odb,ECO_STEP=final ECO_FROM=4_hold))

eco: $(ECO)/final.gds $(ECO)/design.json

$(ECO)/final.gds: $(ECO)/6_final.odb scripts/merge_gds.py
	$(or $(PYTHON_EXE),python3) scripts/merge_gds.py --def $(ECO)/6_final.def --lef $(TECH_LEF) \
		$(PLATFORM_LEFS) --gds $(CELL_GDS) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty 'fake.*' \
		--output $@ > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@tail -3 $(ECO_LOGS)/gds.log

# Sign-off of the ECO database under its own configuration, and of the frozen one under the
# updated extraction (slack only, since it still holds withdrawn cells)
ECO_SIGNOFF = signoff run signoff/$(TOP)_eco.toml -D flow=$(FROZEN) -D eco_rtl=$(ECO) -D kit=$(KIT)

eco-signoff-run: eco $(ECO)/synth/$(TOP).v
	$(ECO_SIGNOFF) -D eco=$(ECO) --out build/signoff/eco_whole $(SIGNOFF_FLAGS)

# The ECO's RTL synthesized with the updated kit, for sign-off's comparison of the final
# netlist with a synthesized one: the frozen netlist holds cells that the updated Liberty
# lacks. The layout does not use it.
$(ECO)/synth/$(TOP).v: STD_LIBS := $(subst $(LIB_DIR)/,$(KIT)/lib/,$(STD_LIBS))
$(ECO)/synth/$(TOP).v: $(ECO)/design.json $(KIT)/withdrawn.txt tools/synth.tcl $(FUNC_SDC)
	@mkdir -p $(ECO_LOGS) $(@D)
	$(call synthesize,$(ECO_RTL_FILES),$(@D)) > $(ECO_LOGS)/synth.log 2>&1 || { tail -30 $(ECO_LOGS)/synth.log; exit 1; }
	@grep -h "cells, .* registers" $(ECO_LOGS)/synth.log

eco-slack-frozen: $(KIT)/withdrawn.txt $(ECO)/design.json
	$(ECO_SIGNOFF) -D eco=$(FROZEN) -D eco_synth=$(FROZEN)/synth -D libs=$(PLATFORM_DIR)/lib/NLDM --only slack -j 4 --out build/signoff/eco_pre

eco-own: check-withdrawn check-withdrawn-fails eco-changes eco-changes-fails eco-floorplan eco-floorplan-fails \
	eco-equivalence eco-clock-report eco-gate-balance eco-check-vt eco-scan-shift eco-scan-enable

# No instance of a withdrawn cell in the ECO database, or with GRADE given in the grade's
WITHDRAWN_FLOW := $(if $(GRADE),$(FLOW),$(ECO))
check-withdrawn: $(WITHDRAWN_FLOW)/6_final.odb
	python3 scripts/check_withdrawn.py --def $(WITHDRAWN_FLOW)/6_final.def --withdrawn $(KIT)/withdrawn.txt

check-withdrawn-fails: $(KIT)/withdrawn.txt
	@mkdir -p $(ECO_LOGS)
	@if python3 scripts/check_withdrawn.py --def tests/cases/withdrawn_bad.def --withdrawn $(KIT)/withdrawn.txt \
		> $(ECO_LOGS)/check_withdrawn_bad.log 2>&1; then \
		echo "the withdrawn-cell check passed a layout with withdrawn cells"; exit 1; fi
	@grep -q "FAIL  2 instances of 2 withdrawn cells" $(ECO_LOGS)/check_withdrawn_bad.log
	@echo "the withdrawn-cell check caught the withdrawn cells"

# The ECO database's chains, through the split and resized cells
eco-scan-shift: $(ECO)/6_final.odb
	@$(call scan_copy,$(SCAN)/eco,,$(ECO)/6_final.v)
	$(call fourstate_threads,$(SCAN)/eco/files.f,scan_shift_tb,,$(SCAN_THREADS)) > $(SCAN)/eco/run.log 2>&1 \
		|| { tail -25 $(SCAN)/eco/run.log; exit 1; }
	@grep "^chain" $(SCAN)/eco/run.log
	@grep "SCAN SHIFT PASS" $(SCAN)/eco/run.log

# The SLVT share of the ECO database
# The run record's picture of the routed ECO, without the supply grid
runs/images/eco_layout.png: $(ECO)/6_final.odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_WIDTH=480 $(call picture,$(ECO)/6_final.def,$@) > $(ECO_LOGS)/layout_picture.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/layout_picture.log; exit 1; }

eco-check-vt: $(ECO)/6_final.odb
	python3 scripts/check_vt.py --def $(ECO)/6_final.def --settings flow/settings.tcl --lef $(PLATFORM_LEFS)

# Swaps, sizes, additions and moves, counted from the two DEFs
eco-changes: $(ECO)/6_final.odb
	python3 scripts/eco_changes.py --frozen $(FROZEN)/6_final.def --eco $(ECO)/6_final.def \
		--withdrawn $(KIT)/withdrawn.txt | tee $(ECO)/changes.txt

eco-changes-fails: $(KIT)/withdrawn.txt
	@mkdir -p $(ECO_LOGS)
	@if python3 scripts/eco_changes.py --frozen tests/cases/eco_changes_frozen.def --eco tests/cases/eco_changes_bad.def \
		--withdrawn $(KIT)/withdrawn.txt > $(ECO_LOGS)/eco_changes_bad.log 2>&1; then \
		echo "the swap count passed an ECO that left a withdrawn cell"; exit 1; fi
	@grep -q "FAIL  1 instances of withdrawn cells left" $(ECO_LOGS)/eco_changes_bad.log
	@grep -q "FAIL  1 withdrawn instances missing from the ECO" $(ECO_LOGS)/eco_changes_bad.log
	@grep -q "FAIL  1 clock buffers resized, moved or removed" $(ECO_LOGS)/eco_changes_bad.log
	@echo "the swap count caught the unswapped and the missing cell and the moved clock buffer"

# Floorplan targets on the ECO database, with die, macros, rows, blockages and pins as frozen
eco-floorplan: $(ECO)/6_final.odb
	python3 scripts/check_floorplan.py --def $(ECO)/6_final.def --start $(FROZEN)/2_1_floorplan.def \
		--frozen $(FROZEN)/6_final.def --settings flow/settings.tcl --lef $(TECH_LEF) $(PLATFORM_LEFS)

eco-floorplan-fails:
	@mkdir -p $(ECO_LOGS)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --frozen tests/cases/eco_frozen.def \
		--settings flow/settings.tcl --lef $(PLATFORM_LEFS) > $(ECO_LOGS)/eco_floorplan_bad.log 2>&1; then \
		echo "the floorplan check passed a layout that left the frozen one"; exit 1; fi
	@grep -q "macro u_bad_ram is ('fakeram_256x128', 1620, 20000, 'FS'), frozen" $(ECO_LOGS)/eco_floorplan_bad.log
	@grep -q "2 rows differ from the frozen layout" $(ECO_LOGS)/eco_floorplan_bad.log
	@grep -q "1 pins differ from the frozen layout" $(ECO_LOGS)/eco_floorplan_bad.log
	@echo "the floorplan check caught the moved macro, rows and pin"

# Equivalence of the ECO netlist with the ECO's RTL, as for the flow's netlist
ECO_EQUIV := $(abspath $(shell realpath -m $(ECO)))/equivalence
ECO_RTL_FILES = $$(sed 's|\([^ ]*\)|$(ECO)/\1|g' $(FROZEN)/synth/rtl_files.txt)

eco-equivalence: $(ECO)/6_final.odb $(ECO)/design.json
	rm -rf $(ECO_EQUIV) && mkdir -p $(ECO_EQUIV)/reference $(ECO_EQUIV)/netlist
	$(call reference,$(ECO_RTL_FILES),$(ECO_EQUIV)/reference/$(TOP).v) > $(ECO_LOGS)/equivalence_reference.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/equivalence_reference.log; exit 1; }
	python3 scripts/remove_scan_outputs.py $(ECO)/6_final_logic.v > $(ECO_EQUIV)/netlist/$(TOP).v
	cp -r $(FROZEN)/synth/stages $(ECO_EQUIV)/stages
	$(call equivalence_job,$(ECO_EQUIV)/job.yaml)
	$(call equivalence,$(ECO_EQUIV)/job.yaml) > $(abspath $(ECO_LOGS))/equivalence.log 2>&1 \
		|| { tail -30 $(ECO_LOGS)/equivalence.log; exit 1; }
	@tail -5 $(ECO_LOGS)/equivalence.log

# Clock arrival at every register and SRAM clock pin, on the ECO database and on the frozen one,
# each on its extraction with the updated rules. Every run is made before the target fails.
eco-clock-report: $(ECO)/6_final.odb
	@mkdir -p $(ECO)/own
	@status=0; for corner in SS FF; do for database in frozen eco; do \
		if [ $$database = frozen ]; then folder=$(FROZEN); spef=$(ECO)/0_frozen.spef; \
		else folder=$(ECO); spef=$(ECO)/6_final.spef; fi; \
		report=$(ECO)/own/clock_report_$${database}_$$corner; \
		$(ECO_ENV) FLOW_DIR=$$folder CLOCK_STAGE=6_final CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef \
		CLOCK_REPORT=$$report.txt $(call layout,flow/clock_report.tcl) > $$report.log 2>&1 \
		|| { [ $$database = frozen ] || status=1; }; \
		test -s $$report.txt || { echo "no clock report in $$report.txt"; status=1; }; \
		cat $$report.txt; done; done; exit $$status

# scan_en against the capture edge, as scan-enable, on the ECO database with the updated kit's
# Liberty. It stands here, after the ECO's folders are named.
eco-scan-enable: $(ECO)/6_final.odb
	@mkdir -p $(ECO)/own
	@status=0; for corner in SS FF; do \
		$(ECO_ENV) $(call scan_enable,$(ECO),$$corner,$(ECO)/own/scan_enable_$$corner.txt,$(KIT)/lib) \
		> $(ECO)/own/scan_enable_$$corner.log 2>&1 || { grep "FAIL" $(ECO)/own/scan_enable_$$corner.txt; tail -3 $(ECO)/own/scan_enable_$$corner.log; status=1; }; \
		done; [ $$status = 0 ] && $(call scan_enable_rule,$(ECO)/own)

# Registers behind clock gates against the free ones, on the frozen and the ECO database
eco-gate-balance: $(ECO)/6_final.odb
	@mkdir -p $(ECO)/own
	for corner in SS FF; do for database in frozen eco; do \
		if [ $$database = frozen ]; then db=$(FROZEN)/6_final.odb; spef=$(ECO)/0_frozen.spef; \
		else db=$(ECO)/6_final.odb; spef=$(ECO)/6_final.spef; fi; \
		$(ECO_ENV) CLOCK_CORNER=$$corner BALANCE_DB=$$db BALANCE_SPEF=$$spef $(call layout,flow/gate_balance.tcl) \
		> $(ECO)/own/gate_balance_$${database}_$$corner.log 2>&1 \
		|| { tail -5 $(ECO)/own/gate_balance_$${database}_$$corner.log; exit 1; }; \
		grep "^gate_balance:" $(ECO)/own/gate_balance_$${database}_$$corner.log; done; done

# The quick static drop estimate of the ECO database, for comparison with ir-estimate
eco-ir-estimate: $(ECO)/6_final.odb
	$(ECO_ENV) FLOW_DIR=$(ECO) IR_STAGE=6_final $(call layout,flow/ir_estimate.tcl) > $(ECO_LOGS)/ir_estimate.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/ir_estimate.log; exit 1; }
	@grep "Net  \|Percentage drop" $(ECO_LOGS)/ir_estimate.log

# ---------------------------------------------------------------------------
# ENGINE_BLOCK: a functional change in metal only on the 1.0 GHz grade's base
# ---------------------------------------------------------------------------
# The change's patches (eco/engine_block/) go onto copies, after the kit update's patch: the
# RTL (rtl.patch onto the ECO's RTL), the specification (spec.patch onto doc/), the reference
# model (model.patch onto model/) and the bench (bench.patch onto tb/). The RTL, documents,
# model and bench of the other databases stay as they are. The copy's design description is
# the grade's, naming the patched RTL and bench.
CHANGE := build/change
CHANGE_PATCHES := $(wildcard eco/engine_block/*.patch)

.PHONY: change change-bench

change: $(CHANGE)/design.json

$(CHANGE)/design.json: build/eco/design.json $(CHANGE_PATCHES) doc/registers.rst doc/interface.rst doc/units.rst $(wildcard model/*.py tb/*.sv tb/*.rst tb/*.txt)
	@test -f build/grade_1000/design.json || $(MAKE) --no-print-directory GRADE=1000 design
	rm -rf $(CHANGE)/rtl $(CHANGE)/doc $(CHANGE)/model $(CHANGE)/tb && mkdir -p $(CHANGE) && cp -r build/eco/rtl doc model tb $(CHANGE)/
	for patch in $(CHANGE_PATCHES); do patch -s -p1 -d $(CHANGE) < $$patch || exit 1; done
	python3 -c 'import json; design = json.load(open("build/grade_1000/design.json")); \
		design["files"] = [name.replace("build/eco/", "$(CHANGE)/") for name in design["files"]]; \
		design["bench"]["files"] = ["$(CHANGE)/" + name for name in design["bench"]["files"]]; \
		json.dump(design, open("$@", "w"), indent=2)'

# Sign-off's bench on the patched RTL, and the locked bench on the grade's RTL
change-bench: $(CHANGE)/design.json build/kit_update/withdrawn.txt
	@$(MAKE) --no-print-directory GRADE=1000 VARIANT=block design
	signoff run signoff/$(TOP)_1000_block.toml --only lock,design,bench --out build/signoff/change_bench

# The patched bench on the patched RTL with the RTL's assertions, from random starts, as
# bench-assert runs the locked bench: the runs that hold the change's cases, two seeds each.
# The failing case is bench-assert's: the request queue count without reset, put into the
# patched copy, must fail the reset run on the tracker's credit assertion.
.PHONY: change-bench-assert change-bench-assert-fails
CHANGE_ASSERT := build/change_assert
CHANGE_ASSERT_RUNS := ring reset evict misses refuse queue random check_behind_lookups walker_order flush_after_timeout read_across_reset
CHANGE_ASSERT_LOGS := $(foreach seed,$(BENCH_ASSERT_SEEDS),$(foreach run,$(CHANGE_ASSERT_RUNS),$(CHANGE_ASSERT)/$(run).$(seed).log))

$(CHANGE_ASSERT)/files.f: $(CHANGE)/design.json FORCE
	@mkdir -p $(CHANGE_ASSERT)
	@printf '%s\n' $(KIT_CELLS) rtl/models/*.sv $$(python3 scripts/rtl_files.py --design $<) \
		$$(python3 scripts/rtl_files.py --design $< --bench) > $@
	@grep -q "^$(CHANGE)/rtl/iommu_regs.sv$$" $@ && grep -q "^$(CHANGE)/tb/iommu_tests.sv$$" $@ \
		|| { echo "the file list does not name the patched RTL and bench"; exit 1; }

change-bench-assert: $(CHANGE_ASSERT)/files.f
	@$(MAKE) --no-print-directory -k -j $(BENCH_ASSERT_JOBS) $(CHANGE_ASSERT_LOGS)

$(CHANGE_ASSERT)/%.log: $(CHANGE_ASSERT)/files.f FORCE
	@$(call assert_run,$<,random:$(call log_seed,$*),$(call log_seed,$*),$(call log_run,$*),$@) \
		|| { $(call failed_assertions,$@) | sort | uniq -c; tail -3 $@; echo "patched $(call log_run,$*), seed $(call log_seed,$*): FAIL"; exit 1; }
	@echo "patched $(call log_run,$*), seed $(call log_seed,$*): BENCH PASS, no assertion failed"

change-bench-assert-fails: $(CHANGE_ASSERT)/files.f
	@rm -rf $(CHANGE_ASSERT)/fault && mkdir -p $(CHANGE_ASSERT)/fault
	@cp $(CHANGE)/rtl/$(notdir $(BENCH_FAULT_RTL)) $(CHANGE_ASSERT)/fault/
	@patch -s $(CHANGE_ASSERT)/fault/$(notdir $(BENCH_FAULT_RTL)) tests/cases/tracker_queue_count_unreset.patch
	@sed 's|^$(CHANGE)/rtl/$(notdir $(BENCH_FAULT_RTL))$$|$(CHANGE_ASSERT)/fault/$(notdir $(BENCH_FAULT_RTL))|' $< > $(CHANGE_ASSERT)/fault/files.f
	@grep -qx "$(CHANGE_ASSERT)/fault/$(notdir $(BENCH_FAULT_RTL))" $(CHANGE_ASSERT)/fault/files.f \
		|| { echo "the file list does not name the patched copy"; exit 1; }
	@if $(call assert_run,$(CHANGE_ASSERT)/fault/files.f,1,1,reset,$(CHANGE_ASSERT)/fault/reset.log); then \
		echo "the assertion run passed a request queue count without reset"; exit 1; fi
	@$(call failed_assertions,$(CHANGE_ASSERT)/fault/reset.log) | grep -qx "iommu_slice_tb.dut.u_tracker.credit_bound" \
		|| { echo "the run failed, but not on the tracker's credit assertion"; tail -3 $(CHANGE_ASSERT)/fault/reset.log; exit 1; }
	@echo "the assertion run on the patched RTL caught the request queue count without reset"

# The change in metal only (GRADE=1000): its logic synthesized onto the spare masters, mapped
# onto the base's spare instances (scripts/metal_map.py) and connected and routed on a copy
# of the grade's routed database (flow/metal.tcl). The patched RTL synthesized with the
# updated kit is sign-off's reference netlist for the change; the layout does not use it.
ifneq ($(GRADE),)
METAL := $(FLOW)_metal
METAL_LOGIC := eco/engine_block/metal_logic.sv
METAL_POINTS := eco/engine_block/metal_points.txt
METAL_SPARES := $(filter-out SDF% TIE%,$(shell sed -n '/^set spare_mix {/,/}/p' $(GRADE_SETTINGS) | tr -d '{}\\' | tr ' ' '\n' | grep _ASAP7_ | sort -u))
METAL_LIBS := $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz,$(filter-out %SEQ%,$(STD_LIBS)))
METAL_SIGNOFF := signoff/$(TOP)_$(GRADE)_metal.toml
METAL_NETLIST := $(METAL)/6_final.logic.v
$(METAL_NETLIST): $(METAL)/6_final.odb ;

.PHONY: metal metal-synth change-synth metal-signoff-run

change-synth: $(CHANGE)/synth/$(TOP).v
metal-synth: $(METAL_PART_NETLISTS)
metal: $(METAL)/final.gds

$(CHANGE)/synth/$(TOP).v: $(CHANGE)/design.json $(GRADE_KIT) tools/synth.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	$(call synthesize,$$(python3 scripts/rtl_files.py --design $(CHANGE)/design.json),$(@D)) > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "cells, .* registers" $(@D)/synth.log

# Each part of the logic is synthesized alone, from the kinds of spare that its line in the
# points file names (all the gates of the mix where it names none).
METAL_PARTS := $(filter-out engine_block_hold engine_block_bits,$(shell sed -n 's/^part \([a-z_]*\) .*/\1/p' $(METAL_POINTS)))
metal_part_spares = $(or $(addsuffix _ASAP7_75t_R,$(wordlist 7,99,$(shell grep '^part $(1) ' $(METAL_POINTS)))),$(METAL_SPARES))
METAL_PART_NETLISTS := $(foreach part,$(METAL_PARTS),$(METAL)/logic/$(part)/$(part).v)

$(METAL)/logic/%.v: $(METAL_LOGIC) eco/engine_block/metal_logic.sdc $(METAL_POINTS) tools/metal_synth.tcl $(GRADE_SETTINGS) $(GRADE_KIT)
	@mkdir -p $(@D)
	$(call synthesize_spares,$(METAL_LOGIC),$(@D),$(METAL_LIBS),$(call metal_part_spares,$(notdir $*)),$(notdir $*),$(if $(filter engine_block_register,$(notdir $*)),,eco/engine_block/metal_logic.sdc)) \
		> $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log | head -1

$(METAL)/plan.txt: $(METAL_PART_NETLISTS) $(METAL_POINTS) scripts/metal_map.py $(FLOW)/6_final.odb
	python3 scripts/metal_map.py --def $(FLOW)/6_final.def $(foreach part,$(METAL_PARTS),--logic $(part)=$(METAL)/logic/$(part)/$(part).v) \
		--points $(METAL_POINTS) --repeat 45 --critical engine_block_tree --critical engine_block_judge --critical engine_block_hold --critical engine_block_status --output $@ > $(METAL)/map.log || { cat $(METAL)/map.log; exit 1; }
	@cat $(METAL)/map.log

$(METAL)/6_final.odb: $(METAL)/6_final.inputs
	@mkdir -p $(METAL)/logs
	$(subst FLOW_DIR=$(FLOW),FLOW_DIR=$(METAL),$(LAYOUT_ENV)) METAL_BASE=$(FLOW) METAL_PLAN=$(METAL)/plan.txt \
		$(call layout,flow/metal.tcl) > $(METAL)/logs/metal.log 2>&1 || { tail -30 $(METAL)/logs/metal.log; exit 1; }
	@grep -h "^metal:\|^hold_eco:" $(METAL)/logs/metal.log

$(METAL)/6_final.inputs: $(METAL)/plan.txt $(FLOW)/6_final.odb FORCE
	@python3 scripts/stage_hash.py $@ $(METAL)/plan.txt $(FLOW)/6_final.odb flow/metal.tcl flow/hold_eco.tcl $(LAYOUT_COMMON)

$(METAL)/final.gds: $(METAL)/6_final.odb scripts/merge_gds.py
	$(or $(PYTHON_EXE),python3) scripts/merge_gds.py --def $(METAL)/6_final.def --lef $(TECH_LEF) \
		$(PLATFORM_LEFS) --gds $(CELL_GDS) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty 'fake.*' \
		--output $@ > $(METAL)/logs/gds.log 2>&1 || { tail -20 $(METAL)/logs/gds.log; exit 1; }
	@tail -1 $(METAL)/logs/gds.log

metal-signoff-run: $(METAL)/final.gds $(CHANGE)/synth/$(TOP).v
	signoff run $(METAL_SIGNOFF) --out build/signoff/whole_$(GRADE)_metal $(SIGNOFF_FLAGS)
endif

# The change's final netlist against the patched RTL, with the equivalence checker as for the
# other databases. The hints come from the synthesis of the patched RTL, whose names match
# the reference's; the grade's own hints name points of the unpatched RTL. A copy of the
# netlist gives the taken spare flops the names of the registers that they hold (the plan's
# register lines), so that the checker pairs them by name; without that it ran out of time.
ifneq ($(GRADE),)
.PHONY: metal-equivalence metal-equivalence-fails
METAL_EQUIV := $(abspath $(shell realpath -m $(METAL)))/final_equivalence
METAL_OWN := $(METAL)_own
CHANGE_RTL_FILES = $$(python3 scripts/rtl_files.py --design $(CHANGE)/design.json)

# metal_equivalence(folder, netlist, log)
metal_equivalence = rm -rf $(1) && mkdir -p $(1)/reference $(1)/netlist \
	&& $(call reference,$(CHANGE_RTL_FILES),$(1)/reference/$(TOP).v) > $(3).reference 2>&1 \
	&& python3 scripts/remove_scan_outputs.py $(2) > $(1)/netlist/$(TOP).scan_off.v \
	&& python3 scripts/name_registers.py $(1)/netlist/$(TOP).scan_off.v --plan $(METAL)/plan.txt > $(1)/netlist/$(TOP).v \
	&& rm $(1)/netlist/$(TOP).scan_off.v \
	&& cp -r $(CHANGE)/synth/stages $(1)/stages \
	&& $(call equivalence_job,$(1)/job.yaml) \
	&& ( $(call equivalence,$(1)/job.yaml) ) > $(3) 2>&1

metal-equivalence metal-equivalence-fails: private STD_LIBS = $(foreach flavour,$(CELL_FLAVOURS),\
	$(STD_LIB_DIR)/asap7sc7p5t_AO_$(flavour)VT_SS_nldm_211120.lib.gz \
	$(STD_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz \
	$(STD_LIB_DIR)/asap7sc7p5t_OA_$(flavour)VT_SS_nldm_211120.lib.gz \
	$(STD_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz \
	$(STD_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib)

metal-equivalence: $(METAL_NETLIST) $(CHANGE)/synth/$(TOP).v
	@mkdir -p $(METAL_OWN)
	$(call metal_equivalence,$(METAL_EQUIV),$(abspath $<),$(abspath $(METAL_OWN))/metal_equivalence.log) \
		|| { tail -30 $(METAL_OWN)/metal_equivalence.log; exit 1; }
	@tail -5 $(METAL_OWN)/metal_equivalence.log
endif

# The change's record: timing of every endpoint of a path through a taken spare, on the base
# and with the change, and runs/engine_block_metal.rst from it, the plan and both DEFs
ifneq ($(GRADE),)
.PHONY: metal-timing metal-report
METAL_TIMING_ENV = $(subst FLOW_DIR=$(FLOW),FLOW_DIR=$(METAL),$(LAYOUT_ENV)) METAL_PLAN=$(METAL)/plan.txt

metal-timing: $(METAL)/6_final.odb
	@mkdir -p $(METAL_OWN)
	$(METAL_TIMING_ENV) TIMING_DATABASE=$(METAL) TIMING_OUT=$(METAL_OWN)/timing_after.csv \
		$(call layout,flow/metal_timing.tcl) > $(METAL_OWN)/timing_after.log 2>&1 || { tail -20 $(METAL_OWN)/timing_after.log; exit 1; }
	$(METAL_TIMING_ENV) TIMING_DATABASE=$(FLOW) TIMING_OUT=$(METAL_OWN)/timing_before.csv \
		TIMING_ENDPOINTS=$(METAL_OWN)/timing_after.csv.endpoints \
		$(call layout,flow/metal_timing.tcl) > $(METAL_OWN)/timing_before.log 2>&1 || { tail -20 $(METAL_OWN)/timing_before.log; exit 1; }
	@grep -h "^metal_timing:" $(METAL_OWN)/timing_after.log

metal-report: metal-timing
	python3 scripts/metal_report.py --plan $(METAL)/plan.txt --base-def $(FLOW)/6_final.def --def $(METAL)/6_final.def \
		--nets $(METAL)/metal_nets.txt --before $(METAL_OWN)/timing_before.csv --after $(METAL_OWN)/timing_after.csv \
		$(if $(wildcard build/signoff/whole_$(GRADE)_metal/report.json),--signoff build/signoff/whole_$(GRADE)_metal/report.json) \
		$(if $(wildcard $(METAL_OWN)/drc_coverage.txt),--drc $(METAL_OWN)/drc_coverage.txt) \
		--output runs/engine_block_metal.rst
endif

# The change's own checks, on its database, as the grade's own checks are on the grade's
ifneq ($(GRADE),)
.PHONY: metal-own metal-check-spares metal-check-spares-fails metal-equivalence-fails metal-check-routed \
	metal-check-vt metal-check-withdrawn metal-clock-report metal-scan-shift metal-scan-enable
METAL_LAYOUT_ENV = $(subst FLOW_DIR=$(FLOW),FLOW_DIR=$(METAL),$(LAYOUT_ENV))
CHECK_METAL_SPARES = python3 scripts/check_spares.py --def $(METAL)/6_final.def --stage-def $(FLOW)/3_1_spares.def \
	--settings flow/settings.tcl $(GRADE_SETTINGS) --lef $(PLATFORM_LEFS) --withdrawn build/kit_update/withdrawn.txt

metal-own: metal-check-spares metal-check-spares-fails metal-equivalence metal-equivalence-fails metal-check-routed \
	metal-check-vt metal-check-withdrawn metal-clock-report metal-scan-shift metal-scan-enable metal-report

# The spares left hold to the plan, and the taken ones, as the plan lists them, carry the change
metal-check-spares: $(METAL)/6_final.odb
	@mkdir -p $(METAL_OWN)
	$(CHECK_METAL_SPARES) --taken $(METAL)/plan.txt > $(METAL_OWN)/check_spares.log 2>&1 \
		|| { cat $(METAL_OWN)/check_spares.log; exit 1; }
	@tail -3 $(METAL_OWN)/check_spares.log

# The check must fail when a taken spare is left out of the list: a flop of the register.
metal-check-spares-fails: $(METAL)/6_final.odb
	@mkdir -p $(METAL_OWN)
	grep -v "engine_block_bits/block_n_flop\[3\]" $(METAL)/plan.txt > $(METAL_OWN)/plan_short.txt
	@if $(CHECK_METAL_SPARES) --taken $(METAL_OWN)/plan_short.txt > $(METAL_OWN)/check_spares_bad.log 2>&1; then \
		echo "the spare check passed a change with a taken spare left out of its list"; exit 1; fi
	@grep -q "D is on .*, not on a tie cell of its island" $(METAL_OWN)/check_spares_bad.log
	@echo "the spare check caught the taken spare left out of the list"

# The equivalence check must fail on the change's netlist with the buffer of one output made
# an inverter.
metal-equivalence-fails: $(METAL_NETLIST) $(CHANGE)/synth/$(TOP).v
	@mkdir -p $(METAL_OWN)
	python3 scripts/invert_output.py $(METAL_NETLIST) --port eng_treq_ready > $(METAL_OWN)/final_inverted.v
	@if $(call metal_equivalence,$(METAL_EQUIV)_bad,$(abspath $(METAL_OWN))/final_inverted.v,$(abspath $(METAL_OWN))/metal_equivalence_bad.log); then \
		echo "the equivalence check passed a netlist with an output inverted"; exit 1; fi
	@grep -q "eng_treq_ready" $(METAL_OWN)/metal_equivalence_bad.log
	@echo "the equivalence check caught the inverted output"

# Die, macros, rows, pins and blockages as the grade's, no wire in the keep-out below M5 and
# none on M8 or M9
metal-check-routed: $(METAL)/6_final.odb
	python3 scripts/check_floorplan.py --def $(METAL)/6_final.def --frozen $(FLOW)/6_final.def \
		--settings flow/settings.tcl --lef $(TECH_LEF) $(PLATFORM_LEFS)

metal-check-vt: $(METAL)/6_final.odb
	python3 scripts/check_vt.py --def $(METAL)/6_final.def --settings flow/settings.tcl --lef $(PLATFORM_LEFS) --units

metal-check-withdrawn: $(METAL)/6_final.odb
	python3 scripts/check_withdrawn.py --def $(METAL)/6_final.def --withdrawn $(KIT)/withdrawn.txt

metal-clock-report: $(METAL)/6_final.odb
	@mkdir -p $(METAL_OWN)
	@for corner in SS FF; do \
		$(METAL_LAYOUT_ENV) CLOCK_STAGE=6_final CLOCK_CORNER=$$corner CLOCK_SPEF=$(METAL)/6_final.spef \
		CLOCK_REPORT=$(METAL_OWN)/clock_report_$$corner.txt $(call layout,flow/clock_report.tcl) \
		> $(METAL_OWN)/clock_report_$$corner.log 2>&1 || { cat $(METAL_OWN)/clock_report_$$corner.txt; exit 1; }; \
		cat $(METAL_OWN)/clock_report_$$corner.txt; done

metal-scan-shift: $(METAL)/6_final.odb
	@$(call scan_copy,$(SCAN)/metal,,$(METAL)/6_final.v)
	$(call fourstate_threads,$(SCAN)/metal/files.f,scan_shift_tb,,$(SCAN_THREADS)) > $(SCAN)/metal/run.log 2>&1 \
		|| { tail -25 $(SCAN)/metal/run.log; exit 1; }
	@grep "^chain" $(SCAN)/metal/run.log
	@grep "SCAN SHIFT PASS" $(SCAN)/metal/run.log

metal-scan-enable: $(METAL)/6_final.odb
	@mkdir -p $(METAL_OWN)
	@status=0; for corner in SS FF; do \
		$(METAL_LAYOUT_ENV) $(call scan_enable,$(METAL),$$corner,$(METAL_OWN)/scan_enable_$$corner.txt) \
		> $(METAL_OWN)/scan_enable_$$corner.log 2>&1 || { grep "FAIL" $(METAL_OWN)/scan_enable_$$corner.txt; tail -3 $(METAL_OWN)/scan_enable_$$corner.log; status=1; }; \
		done; [ $$status = 0 ] && $(call scan_enable_rule,$(METAL_OWN))
endif

# The grade with the change's cells marked and its nets drawn
ifneq ($(GRADE),)
runs/images/grade_$(GRADE)_metal.png: $(METAL)/6_final.odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_WIDTH=700 PICTURE_CHANGE_PLAN=$(METAL)/plan.txt PICTURE_CHANGE_NETS=$(METAL)/metal_nets.txt \
		$(call picture,$(METAL)/6_final.def,$@) > $(METAL)/logs/picture.log 2>&1 || { tail -20 $(METAL)/logs/picture.log; exit 1; }
endif

# DRC of the changed database on further draws of windows, and the windows that hold the
# change's wires, each with whether a draw covered it
ifneq ($(GRADE),)
.PHONY: metal-drc-seeds metal-drc-coverage
METAL_DRC_SEEDS ?= 2 3 4 5 6 7 8
METAL_DRC_OUT = build/signoff/drc_seed_$(GRADE)_metal
metal-drc-seeds: $(addprefix metal-drc-seed-,$(METAL_DRC_SEEDS))
$(addprefix metal-drc-seed-,$(METAL_DRC_SEEDS)): metal-drc-seed-%: $(METAL)/final.gds $(CHANGE)/design.json
	@mkdir -p $(METAL)/logs
	signoff run $(METAL_SIGNOFF) --only drc --seed $* --out $(METAL_DRC_OUT)_$* > $(METAL)/logs/drc_seed_$*.log 2>&1 \
		|| { tail -5 $(METAL)/logs/drc_seed_$*.log; exit 1; }
	@tail -2 $(METAL)/logs/drc_seed_$*.log

metal-drc-coverage:
	@mkdir -p $(METAL_OWN)
	$(or $(PYTHON_EXE),python3) scripts/drc_coverage.py build/signoff/whole_$(GRADE)_metal \
		$(addprefix $(METAL_DRC_OUT)_,$(METAL_DRC_SEEDS)) --die $(DIE) \
		--wires $(METAL)/6_final.def $(METAL)/metal_nets.txt > $(METAL_OWN)/drc_coverage.txt \
		|| { cat $(METAL_OWN)/drc_coverage.txt; exit 1; }
	@grep "^union\|^windows with" $(METAL_OWN)/drc_coverage.txt
endif
