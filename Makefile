# Trigger engine

include flow/config.mk
include checks.mk

DESIGN_JSON ?= design.json
BUILD ?= build
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff

KIT_DIR := $(BUILD)/kit
FLOW_OUT := $(BUILD)/flow
TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FILE := constraints/trigger_engine.sdc

# Settings that every tool sees
export KIT_DIR TOP RTL_FILES SDC_FILE THREADS
export FLOW_DIR := flow
export OUT_DIR := $(FLOW_OUT)
export TMPDIR := /tmp
SETTINGS := $(shell sed -n 's/^\([A-Z_0-9]*\) ?=.*/\1/p' flow/config.mk)
export $(SETTINGS)

# Stages through placement hash only the settings above the clock tree section, so that a change to a
# later stage's setting does not rerun synthesis and placement
FRONT_SETTINGS := $(shell sed -n '/^\# Clock tree/q; s/^\([A-Z_0-9]*\) ?=.*/\1/p' flow/config.mk)
SETTING_VALUES := $(foreach name,$(FRONT_SETTINGS),--value "$(name)=$($(name))")
BACK_VALUES := $(foreach name,$(SETTINGS),--value "$(name)=$($(name))")

HASH := $(PYTHON) scripts/stage_inputs.py
RUN := $(PYTHON) scripts/run_stage.py
KIT_VIEWS := $(KIT_DIR)/approved_ss_100C_1v60.lib $(KIT_DIR)/approved_ff_n40C_1v95.lib $(KIT_DIR)/cells.lef
KLAYOUT ?= klayout
SIGNOFF_JOBS ?= 8

# The library files that a stage script sources, and the parasitic settings that setup.tcl sources
stage_libs = $(shell sed -n 's|^source .*(FLOW_DIR)/\(lib/[a-z_]*\.tcl\)$$|flow/\1|p' flow/scripts/$(1).tcl) flow/lib/parasitics.tcl

.DELETE_ON_ERROR:
.PHONY: all kit synth floorplan macros pins tapcells grid scan global_place place cts global_route \
	detail_route eco eco_size finish gds views check-views test-check-views antenna-gds test-antenna-gds clock-report power-report picture flow signoff signoff-run check-cells check-floorplan check-cells-final check-floorplan-final early ci test-cells \
	test-floorplan test-flow-checks tests clean-flow FORCE

all: flow

# Approved cells and run-time SRAM views
kit: $(KIT_DIR)/kit.done

$(KIT_DIR)/kit.inputs: FORCE
	@$(HASH) $@ scripts/approved_cells.py scripts/sram_views.py

$(KIT_DIR)/kit.done: $(KIT_DIR)/kit.inputs
	$(PYTHON) scripts/approved_cells.py build --out $(KIT_DIR)
	$(PYTHON) scripts/sram_views.py --out $(KIT_DIR)/sram
	touch $@

# Flow stages: each reruns when the content of its inputs changes
synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
macros: $(FLOW_OUT)/3_macros.odb
pins: $(FLOW_OUT)/4_pins.odb
tapcells: $(FLOW_OUT)/5_tapcells.odb
grid: $(FLOW_OUT)/6_grid.odb
scan: $(FLOW_OUT)/7_scan.odb
global_place: $(FLOW_OUT)/8_global_place.odb
place: $(FLOW_OUT)/9_place.odb
cts: $(FLOW_OUT)/10_cts.odb
global_route: $(FLOW_OUT)/11_global_route.odb
detail_route: $(FLOW_OUT)/12_detail_route.odb
eco: $(FLOW_OUT)/12_eco.odb
eco_size: $(FLOW_OUT)/12_eco_size.odb
finish: $(FLOW_OUT)/13_finish.odb
gds: $(FLOW_OUT)/$(TOP).gds
flow: gds

$(FLOW_OUT)/1_synth.inputs: $(KIT_DIR)/kit.done FORCE
	@$(HASH) $@ flow/scripts/1_synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(KIT_DIR)/approved_ss_100C_1v60.lib \
		$(KIT_DIR)/approved_cells.txt $(SETTING_VALUES) --value "TOP=$(TOP)"

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/1_synth.inputs
	$(RUN) 1_synth --out $(FLOW_OUT) -- $(YOSYS) -c flow/scripts/1_synth.tcl
	$(PYTHON) scripts/synth_report.py $(FLOW_OUT)/synth_hier_stat.txt | tee $(FLOW_OUT)/synth_units.txt

# One OpenROAD stage: $(1) is its name, $(2) the file it starts from, $(3) the settings it hashes and
# $(4) a command prefix
define stage
$(FLOW_OUT)/$(1).inputs: $(2) FORCE
	@$$(HASH) $$@ flow/scripts/$(1).tcl $(2) $$(call stage_libs,$(1)) $$(SDC_FILE) $$(KIT_VIEWS) $$(HEADER_PIN_ORDER) $(3)

$(FLOW_OUT)/$(1).odb: $(FLOW_OUT)/$(1).inputs
	$$(RUN) $(1) --out $$(FLOW_OUT) -- $(4) stdbuf -oL -eL $$(OPENROAD) -no_init -no_splash -exit flow/scripts/$(1).tcl
endef

$(eval $(call stage,2_floorplan,$(FLOW_OUT)/1_synth.v,$(SETTING_VALUES)))
$(eval $(call stage,3_macros,$(FLOW_OUT)/2_floorplan.odb,$(SETTING_VALUES)))
$(eval $(call stage,4_pins,$(FLOW_OUT)/3_macros.odb,$(SETTING_VALUES)))
$(eval $(call stage,5_tapcells,$(FLOW_OUT)/4_pins.odb,$(SETTING_VALUES)))
$(eval $(call stage,6_grid,$(FLOW_OUT)/5_tapcells.odb,$(SETTING_VALUES)))
$(eval $(call stage,7_scan,$(FLOW_OUT)/6_grid.odb,$(SETTING_VALUES)))
$(eval $(call stage,8_global_place,$(FLOW_OUT)/7_scan.odb,$(SETTING_VALUES)))
$(eval $(call stage,9_place,$(FLOW_OUT)/8_global_place.odb,$(SETTING_VALUES)))
$(eval $(call stage,10_cts,$(FLOW_OUT)/9_place.odb,$(BACK_VALUES)))
$(eval $(call stage,11_global_route,$(FLOW_OUT)/10_cts.odb,$(BACK_VALUES)))

# The detailed router and the routed ECO run alone on their own cores
ROUTE_CPUS := 0-$(shell echo $$(($(ROUTE_THREADS) - 1)))
$(eval $(call stage,12_detail_route,$(FLOW_OUT)/11_global_route.odb,$(BACK_VALUES),taskset -c $(ROUTE_CPUS)))
$(eval $(call stage,12_eco,$(FLOW_OUT)/12_detail_route.odb,$(BACK_VALUES),taskset -c $(ROUTE_CPUS)))
$(eval $(call stage,12_eco_size,$(FLOW_OUT)/12_eco.odb,$(BACK_VALUES),taskset -c $(ROUTE_CPUS)))
$(eval $(call stage,13_finish,$(FLOW_OUT)/12_eco_size.odb,$(BACK_VALUES)))

# Stream the finished layout with the kit's cell and SRAM layouts
$(FLOW_OUT)/gds.inputs: $(FLOW_OUT)/13_finish.odb FORCE
	@$(HASH) $@ flow/scripts/stream.py $(FLOW_OUT)/13_finish.def $(KIT_DIR)/tech.lef $(KIT_DIR)/cells.lef

$(FLOW_OUT)/$(TOP).gds: $(FLOW_OUT)/gds.inputs
	$(RUN) gds --out $(FLOW_OUT) -- $(KLAYOUT) -zz -r flow/scripts/stream.py -rd def_file=$(FLOW_OUT)/13_finish.def \
		-rd kit_dir=$(KIT_DIR) -rd top=$(TOP) -rd out_file=$@

# Hand-off views: the GDS, the abstract LEF with the pins' antenna figures, timing models of both modes
# at the slow and fast corners, the netlist, SPEF of both corners, stand-alone SDC of each mode and the
# pin order. Their headers name the last commit that changed an input of the layout.
VIEWS_DIR := $(BUILD)/views
LAYOUT_INPUTS := rtl design.json constraints flow/config.mk flow/header_pins.txt flow/lib \
	$(wildcard flow/scripts/[0-9]_*.tcl flow/scripts/1[0-3]_*.tcl) flow/scripts/stream.py scripts/approved_cells.py \
	scripts/sram_views.py
LAYOUT_COMMIT = $(shell git log -1 --format=%H -- $(LAYOUT_INPUTS))$(if $(shell git status --porcelain -- $(LAYOUT_INPUTS)),+changes)
export VIEWS_DIR
MODEL_CORNERS := ss_100C_1v60 ff_n40C_1v95
# One set of views: $(1) is the folder of the finished layout, $(2) the views folder and $(3) the
# layout's commit
define write_views
	mkdir -p $(2)
	OUT_DIR=$(1) VIEWS_DIR=$(2) $(RUN) 14_antenna --out $(1) -- stdbuf -oL -eL $(OPENROAD) -python -no_init \
		-no_splash -exit flow/scripts/14_antenna.py
	OUT_DIR=$(1) VIEWS_DIR=$(2) LAYOUT_COMMIT=$(3) $(RUN) 14_views --out $(1) -- stdbuf -oL -eL $(OPENROAD) \
		-no_init -no_splash -exit flow/scripts/14_views.tcl
	for corner in $(MODEL_CORNERS); do \
		for mode in func shift; do \
			OUT_DIR=$(1) VIEWS_DIR=$(2) LAYOUT_COMMIT=$(3) CORNER=$$corner SIGNOFF_MODE=$$mode \
				$(RUN) 14_model_$${mode}_$$corner --out $(1) -- stdbuf -oL -eL $(OPENROAD) -no_init -no_splash \
				-exit flow/scripts/14_model.tcl || exit 1; \
		done; \
	done
	for mode in func shift; do \
		OUT_DIR=$(1) VIEWS_DIR=$(2) LAYOUT_COMMIT=$(3) SIGNOFF_MODE=$$mode $(RUN) 14_views_sdc_$$mode --out $(1) -- \
			stdbuf -oL -eL $(OPENROAD) -no_init -no_splash -exit flow/scripts/14_views_sdc.tcl || exit 1; \
	done
	cp $(1)/$(TOP).gds $(2)/
endef

views: $(FLOW_OUT)/$(TOP).gds
	$(call write_views,$(FLOW_OUT),$(VIEWS_DIR),$(LAYOUT_COMMIT))

# The hand-off views agree with each other, with the RTL and with the routed layout
check-views:
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --design $(DESIGN_JSON) --kit $(KIT_DIR) \
		--def $(FLOW_OUT)/13_finish.def --header-order $(HEADER_PIN_ORDER)

test-check-views:
	$(PYTHON) tests/cases/test_check_views.py --views $(VIEWS_DIR) --design $(DESIGN_JSON) --kit $(KIT_DIR) \
		--def $(FLOW_OUT)/13_finish.def --header-order $(HEADER_PIN_ORDER)

# Antenna ratios read from the GDS, with the gates, diffusion and metal inside the cells and SRAMs,
# which the sign-off command's check does not see
ANTENNA_THREADS ?= 4
antenna-gds: $(FLOW_OUT)/$(TOP).gds
	$(PYTHON) scripts/antenna_gds.py $< --top $(TOP) --def $(FLOW_OUT)/13_finish.def --kit $(KIT_DIR) \
		--report $(REPORT_DIR)/antenna_gds.txt --threads $(ANTENNA_THREADS)

test-antenna-gds: $(KIT_DIR)/kit.done
	$(PYTHON) tests/cases/test_antenna_gds.py --kit $(KIT_DIR)

# Clock latency and port timing of the finished layout, one corner and mode a session.
# CLOCK_REPORT_ODB can name another finished database.
REPORT_DIR := $(BUILD)/reports
CLOCK_REPORT_ODB ?= $(FLOW_OUT)/13_finish.odb
CLOCK_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
CLOCK_MODES ?= func shift
export REPORT_DIR CLOCK_REPORT_ODB
CLOCK_REPORTS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(REPORT_DIR)/clock_$(mode)_$(corner).txt))
clock-report: $(CLOCK_REPORTS)

$(CLOCK_REPORTS): $(REPORT_DIR)/clock_%.txt: $(CLOCK_REPORT_ODB) scripts/clock_report.tcl $(SDC_FILE) $(KIT_DIR)/kit.done
	mkdir -p $(REPORT_DIR)
	SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(subst $(word 1,$(subst _, ,$*))_,,$*) stdbuf -oL -eL \
		$(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl

# Workload power and cell area of a finished layout by class, from its stage databases and a sign-off
# run's power results. BUILD and SIGNOFF_OUT can name another release's folders.
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
POWER_REPORT ?= build/reports/power_baseline.txt
power-report:
	mkdir -p $(dir $(POWER_REPORT))
	stdbuf -oL -eL $(OPENROAD) -python -no_init -no_splash -exit scripts/power_baseline.py $(BUILD) $(SIGNOFF_OUT) \
		--limits signoff/$(TOP).limits.toml --out $(POWER_REPORT)

# Picture of the routed layout for the README
picture: $(FLOW_OUT)/$(TOP).gds
	$(KLAYOUT) -zz -r flow/scripts/picture.py -rd gds_file=$< -rd out_file=runs/layout.png

# Full sign-off of the finished block and of its ECO'd layout, then the project's own checks on
# both. Every check runs, and the last line counts the passes and failures.
signoff: views eco-views
	$(PYTHON) scripts/run_checks.py --set signoff --keep-going --log-folder $(BUILD)/signoff_checks

# The sign-off command alone, every mode and corner. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff-run: $(FLOW_OUT)/$(TOP).gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)

# The clock tree stage restitches the chains leaf by leaf, so the routed layout has its own chain list
ROUTED_CHAINS := $(FLOW_OUT)/10_cts_scan_chains.txt

# Checks on the placed design
check-cells: $(FLOW_OUT)/9_place.odb
	$(PYTHON) scripts/approved_cells.py instances $(FLOW_OUT)/9_place.def --kit $(KIT_DIR)

check-floorplan: $(FLOW_OUT)/9_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_OUT)/9_place.def --settings flow/config.mk \
		--chains $(FLOW_OUT)/scan_chains.txt --header-order $(HEADER_PIN_ORDER)

early: $(FLOW_OUT)/9_place.odb
	$(SIGNOFF) run signoff/trigger_engine.toml --early $(FLOW_OUT)/9_place.odb

check-cells-final: $(FLOW_OUT)/13_finish.odb
	$(PYTHON) scripts/approved_cells.py instances $(FLOW_OUT)/13_finish.def --kit $(KIT_DIR)

check-floorplan-final: $(FLOW_OUT)/13_finish.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_OUT)/13_finish.def --settings flow/config.mk \
		--chains $(ROUTED_CHAINS) --header-order $(HEADER_PIN_ORDER)

# Flow through placement and its checks, as CI runs them
ci: place check-cells check-floorplan early

# Tests of the project's own scripts
test-cells: kit
	$(PYTHON) tests/cases/test_approved_cells.py --kit $(KIT_DIR)

test-floorplan: $(FLOW_OUT)/9_place.odb
	$(PYTHON) tests/cases/test_check_floorplan.py --def $(FLOW_OUT)/9_place.def --chains $(FLOW_OUT)/scan_chains.txt

test-flow-checks: $(FLOW_OUT)/6_grid.odb
	$(PYTHON) tests/cases/test_flow_checks.py --out $(FLOW_OUT)

tests: test-cells test-floorplan test-flow-checks

clean-flow:
	rm -rf $(FLOW_OUT)

FORCE:

# Scan shift and four-state reset simulations
# The scan simulation runs on the netlist that SCAN_STAGE writes, placed now and routed later
SCAN_STAGE ?= $(FLOW_OUT)/9_place.odb
SCAN_NETLIST ?= $(FLOW_OUT)/9_place.v
SCAN_CHAINS ?= $(FLOW_OUT)/scan_chains.txt
SIM_OUT := $(BUILD)/vscripts

.PHONY: scan-sim scan-sim-final test-scan-sim reset-x-sim test-reset-x-sim inside-bench test-inside-bench \
	test-reset-reach \
	valid-term-proof test-valid-term-proof

scan-sim: $(SCAN_STAGE)
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SIM_OUT)/scan

scan-sim-final: $(FLOW_OUT)/13_finish.odb
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(FLOW_OUT)/13_finish.v --chains $(ROUTED_CHAINS) --out $(SIM_OUT)/scan_final

test-scan-sim: $(SCAN_STAGE)
	$(PYTHON) tests/cases/test_scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--out $(SIM_OUT)/test_scan

reset-x-sim:
	$(PYTHON) scripts/reset_x_sim.py --design $(DESIGN_JSON) --out $(SIM_OUT)/reset_x

test-reset-x-sim:
	$(PYTHON) tests/cases/test_reset_x_sim.py --design $(DESIGN_JSON) --out $(SIM_OUT)/test_reset_x

# A reset must not reach an input of a flop that it does not reset. Release 1.2 has one such
# input, the enable of the APB holding registers, and the test expects exactly those.
test-reset-reach: $(FLOW_OUT)/1_synth.v
	$(PYTHON) tests/cases/test_reset_reach.py $< --liberty $(KIT_DIR)/approved_ss_100C_1v60.lib

# Testbench runs that reach inside the design: SRAM collision monitors, counters started near
# their wrap and the edges of the SRAM clock gates
inside-bench:
	$(PYTHON) scripts/inside_bench.py --design $(DESIGN_JSON) --out $(SIM_OUT)/inside_bench

test-inside-bench:
	$(PYTHON) tests/cases/test_inside_bench.py --design $(DESIGN_JSON) --out $(SIM_OUT)/test_inside_bench

# Proof that four counter pulses need no valid term in functional operation, and its
# counterexample with scan_mode free (sby returns 2 for a failed assertion)
valid-term-proof:
	cd tests/cases && sby -f -d $(abspath $(SIM_OUT))/valid_term_proof counter_valid_terms.sby prove

test-valid-term-proof:
	cd tests/cases && sby -f -d $(abspath $(SIM_OUT))/valid_term_scan_free counter_valid_terms.sby scan_free; \
		status=$$?; test $$status -eq 2 && echo "PASS the proof fails with scan_mode free"

# Functional ECOs on the finished layout
include eco.mk
