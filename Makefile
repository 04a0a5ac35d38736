# QR array: synthesis, layout, equivalence and checks

LEVEL ?= qra_tile
BUILD_ROOT ?= build
RESULTS = $(BUILD_ROOT)/$(LEVEL)
LOGS = $(RESULTS)/logs

include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: signoff handoff flat-timing model-check clock-check utilization-check scan-shift reset-xcheck tm2-spacing
.PHONY: bist-faults wake-bench reset-cross check-floorplan-tile check-floorplan-top own-checks
.PHONY: all synth floorplan scan pdn gpl spare stitch place cts grt route eco final gds views sdc ci-flow stage-checks eq \
	equivalence early \
	signoff-quick check-floorplan test versions pictures clean FORCE

all: place

# Kit
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB_SLOW = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LIB_SLOW = $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LEF = $(KIT)/sg13g2_sram/lef/$(SRAM).lef

# Levels
# The tile's slow timing view, once it is written, replaces the black box at the top.
TILE_VIEW = $(wildcard $(BUILD_ROOT)/qra_tile/views/qra_tile_slow.lib)
DESIGN_qra_tile = designs/qra_tile.json
DESIGN_qra_top = design.json
MACRO_LIBS_qra_top = $(SRAM_LIB_SLOW) $(TILE_VIEW)
MACRO_LEFS_qra_top = $(SRAM_LEF) $(wildcard $(BUILD_ROOT)/qra_tile/views/qra_tile.lef)
MACRO_GDS_qra_top = $(KIT)/sg13g2_sram/gds/$(SRAM).gds $(BUILD_ROOT)/qra_tile/10_final.gds
BLACKBOXES_qra_top = $(if $(TILE_VIEW),,qra_tile)

# Sources while the design descriptions are not written yet
RTL_qra_tile = rtl/qra_pkg.sv rtl/qra_clock_gate.sv rtl/qra_lockup.sv \
	rtl/qra_boundary.sv rtl/qra_rotator.sv rtl/qra_gain.sv rtl/qra_tile.sv
RTL_qra_top = rtl/qra_pkg.sv $(filter-out rtl/qra_pkg.sv,$(wildcard rtl/*.sv))

TOP = $(LEVEL)
DESIGN ?= $(DESIGN_$(LEVEL))
RTL_FILES = $(if $(wildcard $(DESIGN)),$(shell scripts/design_files $(DESIGN) files),$(RTL_$(LEVEL)))
RTL_INCLUDES = $(if $(wildcard $(DESIGN)),$(shell scripts/design_files $(DESIGN) inc))
SDC = $(or $(SDC_$(LEVEL)),constraints/$(LEVEL).sdc)

# Synthesis
NETLIST = $(RESULTS)/synth/$(TOP).v
SYNTH_ENV = THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_DIR=$(RESULTS)/synth \
	SYNTH_FILES=$(RESULTS)/synth/files.f SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_SDC=$(SDC) SYNTH_STDCELL_LIB=$(STDCELL_LIB_SLOW) \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_STDCELL_LEF=$(STDCELL_LEF) \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(LEVEL))" SYNTH_MACRO_LEFS="$(MACRO_LEFS_$(LEVEL))" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(LEVEL))"

synth: $(NETLIST)

$(RESULTS)/synth/inputs.stamp: FORCE
	@scripts/stamp $@ $(RTL_FILES) $(wildcard $(DESIGN)) $(SDC) tools/synth.tcl \
		$(MACRO_LIBS_$(LEVEL)) '=$(SYNTHESIZE) $(SYNTH_ENV)'

$(NETLIST): $(RESULTS)/synth/inputs.stamp
	@mkdir -p $(@D) $(LOGS)
	@printf '%s\n' $(RTL_FILES) > $(@D)/files.f
	@echo "synthesis of $(LEVEL), log in $(LOGS)/synth.log"
	@$(SYNTH_ENV) $(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || { tail -n 30 $(LOGS)/synth.log; exit 1; }
	@cat $(RESULTS)/synth/$(TOP).rpt

# Layout
# Each stage is a script in flow/ that reads the previous stage's database
# and writes its own. A stage redoes when the hash of its inputs changes.
STAGES = 1_floorplan 2_scan 3_pdn 4_gpl 4_1_spare 5_stitch 6_place 7_cts 8_grt 9_route 9_1_eco 10_final
SCRIPT_1_floorplan = flow/floorplan.tcl
SCRIPT_2_scan = flow/scan_swap.tcl
SCRIPT_3_pdn = flow/pdn.tcl
SCRIPT_4_gpl = flow/global_place.tcl
SCRIPT_4_1_spare = flow/spare_cells.tcl
SCRIPT_5_stitch = flow/scan_stitch.tcl
SCRIPT_6_place = flow/detail_place.tcl
SCRIPT_7_cts = flow/cts.tcl
SCRIPT_8_grt = flow/global_route.tcl
SCRIPT_9_route = flow/detail_route.tcl
SCRIPT_9_1_eco = flow/eco.tcl
SCRIPT_10_final = flow/finish.tcl
INPUT_1_floorplan = $(NETLIST)
INPUT_2_scan = $(RESULTS)/1_floorplan.odb
INPUT_3_pdn = $(RESULTS)/2_scan.odb
INPUT_4_gpl = $(RESULTS)/3_pdn.odb
INPUT_4_1_spare = $(RESULTS)/4_gpl.odb
INPUT_5_stitch = $(RESULTS)/4_1_spare.odb
INPUT_6_place = $(RESULTS)/5_stitch.odb
INPUT_7_cts = $(RESULTS)/6_place.odb
INPUT_8_grt = $(RESULTS)/7_cts.odb
INPUT_9_route = $(RESULTS)/8_grt.odb
INPUT_9_1_eco = $(RESULTS)/9_route.odb
INPUT_10_final = $(RESULTS)/9_1_eco.odb
HELPERS_4_1_spare = flow/spare_sites.py
HELPERS_7_cts = flow/clock_arrival.tcl
HELPERS_10_final = flow/clock_arrival.tcl
STAGE_ENV = LEVEL=$(TOP) BUILD=$(RESULTS) THREADS=$(THREADS) SDC_FILE=$(abspath $(SDC))
FLOW_COMMON = flow/common.tcl flow/$(TOP)/settings.tcl $(SDC)

floorplan: $(RESULTS)/1_floorplan.odb
scan: $(RESULTS)/2_scan.odb
pdn: $(RESULTS)/3_pdn.odb
gpl: $(RESULTS)/4_gpl.odb
spare: $(RESULTS)/4_1_spare.odb
stitch: $(RESULTS)/5_stitch.odb
place: $(RESULTS)/6_place.odb
cts: $(RESULTS)/7_cts.odb
grt: $(RESULTS)/8_grt.odb
route: $(RESULTS)/9_route.odb
eco: $(RESULTS)/9_1_eco.odb
final: $(RESULTS)/10_final.odb

.SECONDEXPANSION:
$(RESULTS)/%.stamp: $$(INPUT_$$*) FORCE
	@scripts/stamp $@ $(SCRIPT_$*) $(FLOW_COMMON) $(HELPERS_$*) $(INPUT_$*) '=$(PLACE_ROUTE) $(STAGE_ENV)'

define run_stage
	@mkdir -p $(LOGS)
	@echo "$* of $(LEVEL), log in $(LOGS)/$*.log"
	@$(STAGE_ENV) $(PLACE_ROUTE) -log $(LOGS)/$*.log $(SCRIPT_$*) > /dev/null 2>&1 || \
		{ tail -n 30 $(LOGS)/$*.log; exit 1; }
	@test -f $@ || { echo "$* wrote no $@"; exit 1; }
endef

$(foreach stage,$(STAGES),$(RESULTS)/$(stage).odb): $(RESULTS)/%.odb: $(RESULTS)/%.stamp
	$(run_stage)

# Views of a routed level for the level above
# The abstract and each corner's timing view are written in sessions of their own.
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_STAGE = 10_final
VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/views/$(TOP)_$(corner).lib) \
	$(RESULTS)/views/$(TOP).lef
MODE_SDC_FILES = $(foreach mode,$(VIEW_MODES),$(RESULTS)/views/$(TOP)_$(mode).sdc)

# The top's timing views and constraints also read the SRAMs and tiles at each corner.
VIEW_MACRO_LIBS_qra_top = $(foreach corner,$(VIEW_CORNERS),$(BUILD_ROOT)/qra_tile/views/qra_tile_$(corner).lib) \
	$(wildcard $(KIT)/sg13g2_sram/lib/$(SRAM)_*.lib)
VIEW_MACRO_LIBS = $(VIEW_MACRO_LIBS_$(LEVEL))

views: $(VIEW_FILES)
sdc: $(MODE_SDC_FILES)

$(RESULTS)/views/%.hash: $(RESULTS)/$(VIEW_STAGE).odb $(VIEW_MACRO_LIBS) FORCE
	@scripts/stamp $@ flow/abstract.tcl $(FLOW_COMMON) $< $(VIEW_MACRO_LIBS) '=$(PLACE_ROUTE) $(STAGE_ENV)'

define write_view
	@mkdir -p $(LOGS)
	@echo "$(1) view of $(LEVEL), log in $(LOGS)/views_$(1).log"
	@VIEW=$(1) VIEW_STAGE=$(VIEW_STAGE) $(STAGE_ENV) $(PLACE_ROUTE) -log $(LOGS)/views_$(1).log \
		flow/abstract.tcl > /dev/null 2>&1 || { tail -n 30 $(LOGS)/views_$(1).log; exit 1; }
	@test -f $@ || { echo "the $(1) view wrote no $@"; exit 1; }
endef

$(RESULTS)/views/$(TOP)_%.lib: $(RESULTS)/views/%.hash
	$(call write_view,$*)

$(RESULTS)/views/$(TOP).lef: $(RESULTS)/views/abstract.hash
	$(call write_view,abstract)

# Constraints of each mode with the project's variables resolved, for the hand-off
$(RESULTS)/views/%.sdc.stamp: $(RESULTS)/$(VIEW_STAGE).odb $(VIEW_MACRO_LIBS) FORCE
	@scripts/stamp $@ flow/mode_sdc.tcl $(FLOW_COMMON) $< $(RESULTS)/$(VIEW_STAGE)_slow.spef \
		$(RESULTS)/$(VIEW_STAGE)_fast.spef $(VIEW_MACRO_LIBS) '=$(PLACE_ROUTE) $(STAGE_ENV)'

$(RESULTS)/views/$(TOP)_%.sdc: $(RESULTS)/views/%.sdc.stamp
	@mkdir -p $(LOGS)
	@echo "$* constraints of $(LEVEL), log in $(LOGS)/sdc_$*.log"
	@SIGNOFF_MODE=$* VIEW_STAGE=$(VIEW_STAGE) $(STAGE_ENV) $(PLACE_ROUTE) -log $(LOGS)/sdc_$*.log \
		flow/mode_sdc.tcl > /dev/null 2>&1 || { tail -n 30 $(LOGS)/sdc_$*.log; exit 1; }
	@test -f $@ || { echo "the $* constraints wrote no $@"; exit 1; }

# Stream
# The final DEF goes to GDS with the kit's cell layouts merged in.
STDCELL_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
STREAM = klayout -b -r scripts/stream_gds.py

gds: $(RESULTS)/10_final.gds

$(RESULTS)/gds.stamp: $(RESULTS)/10_final.odb FORCE
	@scripts/stamp $@ scripts/stream_gds.py $(RESULTS)/10_final.def '=$(STREAM) $(STDCELL_GDS)'

$(RESULTS)/10_final.gds: $(RESULTS)/gds.stamp
	@mkdir -p $(LOGS)
	@echo "GDS of $(LEVEL), log in $(LOGS)/gds.log"
	@$(STREAM) -rd design_def=$(RESULTS)/10_final.def -rd out_gds=$@ -rd top=$(TOP) \
		-rd lefs="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS_$(LEVEL))" \
		-rd cell_gds="$(STDCELL_GDS) $(MACRO_GDS_$(LEVEL))" > $(LOGS)/gds.log 2>&1 || \
		{ tail -n 30 $(LOGS)/gds.log; exit 1; }

# The top places the tiles by their views, so its floorplan waits for them.
TILE_VIEW_FILES = $(foreach corner,slow fast,$(BUILD_ROOT)/qra_tile/views/qra_tile_$(corner).lib) \
	$(BUILD_ROOT)/qra_tile/views/qra_tile.lef
ifeq ($(LEVEL),qra_top)
INPUT_1_floorplan += $(TILE_VIEW_FILES)

# The top builds its own clock trunk and balances it again on the global
# routes and on the extracted layout.
SCRIPT_7_cts = flow/clock_trunk.tcl
HELPERS_7_cts = flow/clock_balance.tcl
HELPERS_8_grt = flow/clock_balance.tcl
HELPERS_10_final += flow/clock_balance.tcl

$(TILE_VIEW_FILES) $(BUILD_ROOT)/qra_tile/views/qra_tile_typ.lib:
	@$(MAKE) --no-print-directory LEVEL=qra_tile views
endif

# Port arcs of the top's timing views against the port budgets, the table of
# the integration notes. It reads the views and functional constraints that
# make handoff writes, and times the mean clock arrival on the routed level.
.PHONY: port-arcs

port-arcs:
	@scripts/port_arcs.py --timer "$(PLACE_ROUTE)" $(BUILD_ROOT)/qra_top

# CI flow
# The tile is laid out through stitching, and the stage checks read the logs.
CI_LEVEL = qra_tile
CI_STAGES = 1_floorplan 2_scan 3_pdn 4_gpl 4_1_spare 5_stitch
CI_STAGE = $(lastword $(CI_STAGES))

ci-flow:
	@$(MAKE) --no-print-directory LEVEL=$(CI_LEVEL) $(BUILD_ROOT)/$(CI_LEVEL)/$(CI_STAGE).odb
	@$(MAKE) --no-print-directory LEVEL=$(CI_LEVEL) stage-checks

stage-checks:
	@mkdir -p $(LOGS)
	@echo "stage checks of $(LEVEL) at $(CI_STAGE), log in $(LOGS)/checks.log"
	@$(STAGE_ENV) STAGE=$(CI_STAGE) $(PLACE_ROUTE) -log $(LOGS)/checks.log scripts/stage_checks.tcl \
		> /dev/null 2>&1 || { tail -n 30 $(LOGS)/checks.log; echo "stage checks could not run"; exit 1; }
	@scripts/check_logs $(LOG_MESSAGES) $(LOGS)/checks.log $(foreach stage,$(CI_STAGES),$(LOGS)/$(stage).log)

# Equivalence
# The last netlist of the CI flow against the RTL, with scan held off.
EQ_HOLD_qra_tile = scan_en=0
EQ_REMOVE_qra_tile = scan_out
EQ_CLOCKS_qra_tile = clk
EQ_HOLD_qra_top = scan_en=0
EQ_REMOVE_qra_top = scan_out
EQ_CLOCKS_qra_top = clk hclk
EQ_STAGE ?= $(CI_STAGE)
EQ_ENV = THREADS=$(THREADS) EQ_TOP=$(LEVEL) EQ_LIBERTY="$(STDCELL_LIB_SLOW) $(MACRO_LIBS_$(LEVEL))" \
	EQ_CLOCKS="$(EQ_CLOCKS_$(LEVEL))" EQ_HOLD="$(EQ_HOLD_$(LEVEL))" EQ_REMOVE="$(EQ_REMOVE_$(LEVEL))" \
	EQ_BLACKBOXES="$(BLACKBOXES_$(LEVEL))" EQ_BUDGET=1200

eq:
	@$(MAKE) --no-print-directory LEVEL=$(CI_LEVEL) equivalence

equivalence: $(RESULTS)/$(EQ_STAGE).odb
	@echo "equivalence of $(LEVEL) at $(EQ_STAGE), job in $(RESULTS)/eq"
	@$(EQ_ENV) $(EQUIVALENCE) $(RESULTS)/eq $(RESULTS)/$(EQ_STAGE).v $(RESULTS)/synth/stages $(RESULTS)/synth/files.f

# Early sign-off
# The tile is judged on its placed DEF, the top on its synthesized netlist,
# which sees the tiles through their views.
SIGNOFF_qra_tile ?= signoff/qra_tile.toml
SIGNOFF_qra_top ?= signoff/qra_top.toml
SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants

early:
	@$(MAKE) --no-print-directory LEVEL=qra_tile $(BUILD_ROOT)/qra_tile/$(CI_STAGE).odb views
	@$(MAKE) --no-print-directory LEVEL=qra_top synth
	signoff run $(SIGNOFF_qra_tile) --early $(BUILD_ROOT)/qra_tile/$(CI_STAGE).def
	signoff run $(SIGNOFF_qra_top) --early $(BUILD_ROOT)/qra_top/synth/qra_top.v

signoff-quick:
	signoff run $(SIGNOFF_qra_tile) --only $(SIGNOFF_ONLY)
	signoff run $(SIGNOFF_qra_top) --only $(SIGNOFF_ONLY)

# Floorplan and scan targets of the placed tile
check-floorplan:
	@$(MAKE) --no-print-directory LEVEL=$(CI_LEVEL) $(BUILD_ROOT)/$(CI_LEVEL)/$(CI_STAGE).odb
	LEVEL=$(CI_LEVEL) BUILD=$(BUILD_ROOT)/$(CI_LEVEL) DEF=$(BUILD_ROOT)/$(CI_LEVEL)/$(CI_STAGE).def \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

# What CI runs
# Each step runs even when an earlier one fails, and the last line counts them.
TEST_STEPS = signoff-quick wake-bench reset-cross ci-flow eq early check-floorplan

test:
	@passed=0; failed=0; failures=""; \
	for step in $(TEST_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); failures="$$failures $$step"; \
		fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off
# Rebuilds the tile and the top to GDS, tile first since the top reads its
# views and GDS, and only then runs the sign-off command: on the tile first,
# since the top's level and LVS checks look for its run, then on the top,
# each with its log in the build folder. The project's own checks, the
# power of the memory test and of the idle window, and the fill tolerance
# follow. The tile's planted
# faults run the own checks, which read both levels, so the top must be
# built before the tile is judged. Every step runs even after a failure, and
# the target fails if any did. SIGNOFF_ARGS passes more options to the
# sign-off command (--record, -j N).
OWN_CHECKS = flat-timing model-check clock-check utilization-check scan-shift reset-xcheck tm2-spacing bist-faults \
	wake-bench reset-cross check-floorplan-tile check-floorplan-top
SIGNOFF_LEVELS = qra_tile qra_top
SIGNOFF_ARGS ?=

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory LEVEL=qra_tile final gds views || failed="$$failed tile-build"; \
	$(MAKE) --no-print-directory LEVEL=qra_top final gds || failed="$$failed top-build"; \
	for level in $(SIGNOFF_LEVELS); do \
		$(MAKE) --no-print-directory signoff-$$level || failed="$$failed $$level"; \
	done; \
	for level in $(SIGNOFF_LEVELS); do cat $(BUILD_ROOT)/signoff_$$level.log; done; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory power-bist || failed="$$failed power-bist"; \
	$(MAKE) --no-print-directory power-idle || failed="$$failed power-idle"; \
	$(MAKE) --no-print-directory fill-cost || failed="$$failed fill-cost"; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi; \
	echo "sign-off: every level and every own check passed"

signoff-%:
	@echo "sign-off of $*, log in $(BUILD_ROOT)/signoff_$*.log"
	@status=0; signoff run $(SIGNOFF_$*) $(SIGNOFF_ARGS) > $(BUILD_ROOT)/signoff_$*.log 2>&1 || status=$$?; \
	grep "^SIGNOFF" $(BUILD_ROOT)/signoff_$*.log || tail -n 3 $(BUILD_ROOT)/signoff_$*.log; \
	exit $$status

# Own checks
# They read the tile and the top level named by TOP_LEVEL, and write their
# logs under the build folder.
TOP_LEVEL ?= qra_top
TOP_DESIGN = $(or $(DESIGN_$(TOP_LEVEL)),design.json)
TOP_SDC = $(or $(SDC_$(TOP_LEVEL)),constraints/$(TOP_LEVEL).sdc)
CHECKS_DIR = $(BUILD_ROOT)/$(if $(filter qra_top,$(TOP_LEVEL)),,$(TOP_LEVEL)/)own_checks
CHECK_ENV = TOP_LEVEL=$(TOP_LEVEL) TOP_DESIGN=$(TOP_DESIGN) TOP_SDC=$(TOP_SDC) CHECKS_DIR=$(CHECKS_DIR)

# Every own check of one top level, each run even after a failure
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory TOP_LEVEL=$(TOP_LEVEL) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of $(TOP_LEVEL) failed:$$failed"; exit 1; fi; \
	echo "own checks of $(TOP_LEVEL): all passed"

flat-timing:
	$(CHECK_ENV) $(PLACE_ROUTE) scripts/flat_timing.tcl
model-check:
	$(CHECK_ENV) $(PLACE_ROUTE) scripts/model_check.tcl
clock-check:
	$(CHECK_ENV) $(PLACE_ROUTE) scripts/clock_check.tcl
utilization-check:
	$(CHECK_ENV) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/utilization_check.tcl
scan-shift:
	$(CHECK_ENV) scripts/scan_shift.py
reset-xcheck:
	$(CHECK_ENV) scripts/reset_xcheck.py

# Floorplan, scan and spare-cell targets of the routed levels
check-floorplan-tile:
	LEVEL=qra_tile BUILD=$(BUILD_ROOT)/qra_tile DEF=$(BUILD_ROOT)/qra_tile/10_final.def \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

check-floorplan-top:
	LEVEL=$(TOP_LEVEL) BUILD=$(BUILD_ROOT)/$(TOP_LEVEL) DEF=$(BUILD_ROOT)/$(TOP_LEVEL)/10_final.def \
		SETTINGS=flow/qra_top/settings.tcl SDC_FILE=$(TOP_SDC) \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

# SRAM faults for the memory BIST
# The top's bench injects one fault class a test into the kit's behavioural
# model of a bank and checks the result against the specification. It
# reaches into the design, which the sign-off's own benches may not, so it
# runs here on the RTL.
BIST_FAULTS = $(abspath $(CHECKS_DIR))/bist_faults

bist-faults:
	@mkdir -p $(BIST_FAULTS)
	@{ echo "-v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; echo "$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
		echo "$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; \
		echo "$(KIT)/sg13g2_sram/verilog/$(SRAM).v"; \
		scripts/design_files $(TOP_DESIGN) files && scripts/design_files $(TOP_DESIGN) bench; } > $(BIST_FAULTS)/files.f
	@status=0; THREADS=$(THREADS) tools/simulate $(BIST_FAULTS)/files.f qra_top_tb +define+FUNCTIONAL \
		+define+QRA_MBIST_FAULTS +test=bist_faults > $(BIST_FAULTS)/simulation.log 2>&1 || status=$$?; \
	grep "as predicted" $(BIST_FAULTS)/simulation.log; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(BIST_FAULTS)/simulation.log; then \
		echo "bist_faults: PASS"; \
	else \
		echo "bist_faults: FAIL, see $(BIST_FAULTS)/simulation.log"; exit 1; \
	fi
tm2-spacing:
	$(CHECK_ENV) $(PYTHON_EXE) scripts/tm2_spacing.py

# Run gate of the compute clock
# With QRA_WAKE_GATE defined the clock stop's bench also watches clk_run
# inside the design, so that a gate held open or a tail of the wrong length
# shows, which no port does. The sign-off's mutants run the benches on a
# flattened netlist that has no net of that name, so the sign-off takes the
# bench at the ports alone, and this target runs it with the watch on the RTL.
WAKE_BENCH = $(abspath $(CHECKS_DIR))/wake_bench
WAKE_RUNS = wake order closing fabric_reset stopped_reset test_modes

wake-bench:
	@mkdir -p $(WAKE_BENCH)
	@{ echo "-v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; echo "$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
		echo "$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; \
		echo "$(KIT)/sg13g2_sram/verilog/$(SRAM).v"; \
		scripts/design_files $(TOP_DESIGN) files; echo tb/qra_wake_tb.sv; } > $(WAKE_BENCH)/files.f
	@failed=""; \
	for run in $(WAKE_RUNS); do \
		status=0; THREADS=$(THREADS) tools/simulate $(WAKE_BENCH)/files.f qra_wake_tb +define+FUNCTIONAL \
			+define+QRA_WAKE_GATE +test=$$run > $(WAKE_BENCH)/$$run.log 2>&1 || status=$$?; \
		if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(WAKE_BENCH)/$$run.log; then \
			echo "wake_bench: $$run passed"; \
		else \
			grep -m 1 "^BENCH FAIL" $(WAKE_BENCH)/$$run.log; \
			echo "wake_bench: $$run failed, see $(WAKE_BENCH)/$$run.log"; failed="$$failed $$run"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "wake_bench: FAIL"; exit 1; fi; \
	echo "wake_bench: PASS"

# Reset crossings
# Each reset alone, swept through an edge of the other clock, with the reset
# of one flop of every synchronizer pair 60 ps late: RESET_SKEW=seen delays
# the previous-sample flop, last the synchronizer's last stage, and none
# takes the late reset out. The last three runs sweep rst_n through the ends
# of an update and of a test, and hresetn through the end of a test that an
# update start waits for, in 10 ps steps near every clock edge.
# THREADS simulations run side by side with one thread each, which on this
# bench does about twice the work of one simulation on THREADS threads. The
# longest runs go first.
RESET_CROSS = $(abspath $(CHECKS_DIR))/reset_cross
RESET_CROSS_RUNS = rst_n_test_end hresetn_waiting_update rst_n_update_end rst_n_update rst_n_finished_test \
	rst_n_refused_test rst_n_running_test hresetn_finished_update hresetn_finished_test hresetn_running_update
RESET_SKEW ?= seen

reset-cross:
	@mkdir -p $(RESET_CROSS)/$(RESET_SKEW)
	@rm -f $(RESET_CROSS)/$(RESET_SKEW)/*.log $(RESET_CROSS)/$(RESET_SKEW)/*.status
	@{ echo "-v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; echo "$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
		echo "$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; \
		echo "$(KIT)/sg13g2_sram/verilog/$(SRAM).v"; \
		scripts/design_files $(TOP_DESIGN) files; echo tb/qra_reset_cross_tb.sv; } > $(RESET_CROSS)/files.f
	@$(MAKE) --no-print-directory -j $(THREADS) RESET_SKEW=$(RESET_SKEW) $(addprefix reset-cross-run-,$(RESET_CROSS_RUNS))
	@failed=""; \
	for run in $(RESET_CROSS_RUNS); do \
		log=$(RESET_CROSS)/$(RESET_SKEW)/$$run.log; \
		if [ "$$(cat $(RESET_CROSS)/$(RESET_SKEW)/$$run.status 2>/dev/null)" = 0 ] && grep -q "^BENCH PASS" $$log \
			&& ! grep -q "^BENCH FAIL" $$log; then \
			echo "reset_cross: $$run passed ($$(grep -m 1 "offsets failed" $$log))"; \
		else \
			grep -m 1 "offsets failed" $$log; grep -m 1 "^BENCH FAIL" $$log || tail -n 3 $$log; \
			echo "reset_cross: $$run failed, see $$log"; failed="$$failed $$run"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reset_cross: FAIL"; exit 1; fi; \
	echo "reset_cross: PASS"

# one run of the reset crossing bench, its exit status kept beside the log
reset-cross-run-%: FORCE
	@status=0; THREADS=1 tools/simulate $(RESET_CROSS)/files.f qra_reset_cross_tb +define+FUNCTIONAL \
		+test=$* +skew=$(RESET_SKEW) > $(RESET_CROSS)/$(RESET_SKEW)/$*.log 2>&1 || status=$$?; \
	echo $$status > $(RESET_CROSS)/$(RESET_SKEW)/$*.status

# Power and static drop with the memory test's activity
# The sign-off's power and drop checks take one activity, the run named
# workload. This target runs the same two checks on a generated copy of the
# top's configuration whose workload is the first memory test of run sizes,
# from the pin, in which all eight banks are accessed in every cycle. The
# window lies inside that test, which the bench accepts at clk edge 21,587
# and ends at edge 27,223 (161,903 to 204,173 ns). Before the interrupt's
# bench changes of release 1.2 it ran from 153,446 to 195,716 ns.
POWER_BIST = $(abspath $(BUILD_ROOT))/$(if $(filter qra_top,$(TOP_LEVEL)),,$(TOP_LEVEL)/)power_bist

.PHONY: power-bist

power-bist:
	@mkdir -p $(POWER_BIST)
	@{ cat $(SIGNOFF_$(TOP_LEVEL)); printf '\n[power]\nworkload = "test=sizes"\nfrom_ns = 163000\nto_ns = 203000\n'; } \
		> $(POWER_BIST)/qra_top.toml
	signoff run $(POWER_BIST)/qra_top.toml --only power,ir -j $(THREADS) --out $(POWER_BIST)/report

# Idle power
# The sign-off's power check on a generated copy of the top's design and
# configuration whose workload is the idle testbench: one small update, then
# a window of 25 us in which both clocks run and no beat moves. Each tile
# would count at its own sign-off run's power, which is its workload's, so
# the tile's power check runs first on the idle run of the tile bench, and
# its figure stands for each tile at the top. That run streams a marker, a
# forwarded row and a marker, whose last beat leaves the tile at 484 ns, and
# ends at 787 ns; the tile's window is the clocked idle time between. The
# run gate stops the tiles' clock in the top's idle window, so each tile is
# counted at its leakage from that run. TILE_IDLE_FIGURE = power_mw counts
# it with its clock running, as on release 1.4's top (run 33).
POWER_IDLE = $(abspath $(BUILD_ROOT))/$(if $(filter qra_top,$(TOP_LEVEL)),,$(TOP_LEVEL)/)power_idle
TILE_IDLE_WINDOW_NS = 500 780
TILE_IDLE_FIGURE ?= leakage_power_mw

.PHONY: power-idle

power-idle:
	@mkdir -p $(POWER_IDLE)

# tile
	@{ cat $(SIGNOFF_qra_tile); printf '\n[power]\nworkload = "test=idle"\nfrom_ns = %s\nto_ns = %s\n' \
		$(TILE_IDLE_WINDOW_NS); } > $(POWER_IDLE)/qra_tile.toml
	signoff run $(POWER_IDLE)/qra_tile.toml --only power -j $(THREADS) --out $(POWER_IDLE)/tile
	scripts/power_split.py $(POWER_IDLE)/tile

# top
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["bench"].update(top="qra_idle_tb", files=["tb/qra_idle_tb.sv"], inc=[], data=[], \
		seconds=5, plusargs=["+test=idle"]); json.dump(design, open(sys.argv[2], "w"), indent=2)' \
		$(TOP_DESIGN) $(POWER_IDLE)/design.json
	@tile_mw=$$(scripts/power_split.py --figure $(TILE_IDLE_FIGURE) $(POWER_IDLE)/tile) || exit 1; \
	{ sed 's|^design = .*|design = "$(POWER_IDLE)/design.json"|' $(SIGNOFF_$(TOP_LEVEL)); \
		printf '\n[power]\nworkload = "test=idle"\nfrom_ns = "idle_start_ns"\nto_ns = "idle_end_ns"\n'; \
		printf 'macro_mw.qra_tile = %s\n' $$tile_mw; } > $(POWER_IDLE)/qra_top.toml; \
	grep -q '^design = "$(POWER_IDLE)/design.json"' $(POWER_IDLE)/qra_top.toml || \
		{ echo "no design line in $(SIGNOFF_$(TOP_LEVEL))"; exit 1; }
	signoff run $(POWER_IDLE)/qra_top.toml --only power -j $(THREADS) --out $(POWER_IDLE)/report
	scripts/power_split.py $(POWER_IDLE)/report

# Cost of fill
# Each routed level is timed with and without fill, the top with timing
# views written from the filled tile, and fails if a setup endpoint is below
# zero with fill. The filled GDS of each level is measured with the kit's
# density deck by fill-density, outside make signoff.
FILL_COST = $(abspath $(BUILD_ROOT))/fill_cost
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc

.PHONY: fill-cost fill-density

fill-cost:
	@mkdir -p $(FILL_COST)/qra_tile $(FILL_COST)/qra_top
	@for level in qra_tile qra_top; do \
		for fill in 0 1; do \
			name=$$([ $$fill = 1 ] && echo filled || echo bare); \
			views=$(abspath $(BUILD_ROOT))/qra_tile/views; \
			[ $$level$$fill = qra_top1 ] && views=$(FILL_COST)/qra_tile/views; \
			echo "fill cost of $$level, $$name, log in $(FILL_COST)/$$level/$$name.log"; \
			TILE_VIEWS=$$views LEVEL=$$level BUILD=$(BUILD_ROOT)/$$level THREADS=$(THREADS) FILL=$$fill \
				OUT=$(FILL_COST)/$$level $(PLACE_ROUTE) -log $(FILL_COST)/$$level/$$name.log \
				scripts/fill_cost.tcl > /dev/null 2>&1 || { tail -n 20 $(FILL_COST)/$$level/$$name.log; exit 1; }; \
		done; \
		if [ $$level = qra_tile ]; then \
			for view in slow fast; do \
				VIEW=$$view LEVEL=qra_tile BUILD=$(FILL_COST)/qra_tile THREADS=$(THREADS) $(PLACE_ROUTE) \
					-log $(FILL_COST)/qra_tile/views_$$view.log flow/abstract.tcl > /dev/null 2>&1 || exit 1; \
			done; \
		fi; \
		scripts/fill_cost.py compare $(FILL_COST)/$$level || exit 1; \
	done

fill-density:
	scripts/fill_cost.py gds $(FILL_COST)/qra_tile $(BUILD_ROOT)/qra_tile/10_final.gds qra_tile
	scripts/fill_cost.py gds $(FILL_COST)/qra_top $(BUILD_ROOT)/qra_top/10_final.gds qra_top \
		qra_tile=$(FILL_COST)/qra_tile/filled.def
	@for level in qra_tile qra_top; do \
		for name in bare filled; do \
			gds=$(FILL_COST)/$$level/filled.gds; \
			[ $$name = bare ] && gds=$(abspath $(BUILD_ROOT))/$$level/10_final.gds; \
			echo "density of $$level, $$name"; \
			klayout -b -r $(DENSITY_DECK) -rd input=$$gds -rd topcell=$$level -rd threads=$(THREADS) \
				-rd report=$(FILL_COST)/$$level/$${name}_density.lyrdb \
				-rd log=$(FILL_COST)/$$level/$${name}_density.log > /dev/null 2>&1 || exit 1; \
		done; \
		scripts/fill_cost.py density $(FILL_COST)/$$level || exit 1; \
	done

# Pictures
# The routed layout of each level, drawn small for the README and runs/, with
# the spare clusters marked.
PICTURE_LEVELS = qra_tile qra_top

pictures:
	@for level in $(PICTURE_LEVELS); do \
		width=400; [ $$level = qra_tile ] && width=200; \
		QT_QPA_PLATFORM=offscreen LEVEL=$$level PICTURE_WIDTH=$$width DEF=$(BUILD_ROOT)/$$level/10_final.def \
			PICTURE=runs/$${level}_final.png openroad -no_init -gui scripts/layout_picture.tcl \
			> $(BUILD_ROOT)/$$level/logs/picture.log 2>&1 || { tail -n 20 $(BUILD_ROOT)/$$level/logs/picture.log; exit 1; }; \
		test -f runs/$${level}_final.png || exit 1; \
	done

# Hand-off views
# GDS, LEF, Liberty, netlist, SPEF and SDC of the tile and the top, gathered
# afresh in one folder for chip integration, with their checksums.
HANDOFF = $(BUILD_ROOT)/handoff
HANDOFF_LEVELS = qra_tile qra_top

handoff:
	@for level in $(HANDOFF_LEVELS); do \
		$(MAKE) --no-print-directory LEVEL=$$level final gds views sdc || exit 1; \
	done
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@set -e; for name in $(HANDOFF_LEVELS); do \
		from=$(BUILD_ROOT)/$$name; \
		cp $$from/$(VIEW_STAGE).gds $(HANDOFF)/$$name.gds; \
		cp $$from/$(VIEW_STAGE).v $(HANDOFF)/$$name.v; \
		cp $$from/views/$$name.lef $(HANDOFF)/; \
		for corner in $(VIEW_CORNERS); do cp $$from/views/$${name}_$$corner.lib $(HANDOFF)/; done; \
		cp $$from/$(VIEW_STAGE).spef $(HANDOFF)/$${name}_nominal.spef; \
		cp $$from/$(VIEW_STAGE)_slow.spef $(HANDOFF)/$${name}_slow.spef; \
		cp $$from/$(VIEW_STAGE)_fast.spef $(HANDOFF)/$${name}_fast.spef; \
		for mode in $(VIEW_MODES); do cp $$from/views/$${name}_$$mode.sdc $(HANDOFF)/; done; \
	done
	@cd $(HANDOFF) && md5sum $$(ls) > MD5SUMS
	@echo "hand-off in $(HANDOFF):"; ls $(HANDOFF)

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(RESULTS)

FORCE:
