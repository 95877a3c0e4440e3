# Functional ECO: the forced trigger on the finished release 1.2 layout

ECO_NAME := force_trigger
ECO_PATCHES := eco/$(ECO_NAME)
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_FLOW := $(ECO_BUILD)/flow
ECO_CONFIG := signoff/trigger_engine_force.toml
ECO_SOURCES := $(shell git ls-files rtl tb model tests design.json 2>/dev/null || find rtl tb model tests -type f) \
	design.json

.PHONY: eco-sources eco-synth eco-flow eco-gds eco-views eco-check-views eco-signoff-run eco-clock-report \
	test-model-force signoff-ci-force eco-check-cells eco-check-floorplan eco-scan-sim eco-reset-x-sim \
	eco-inside-bench eco-test-inside-bench eco-reset-reach eco-antenna-gds

# Patched copy of the RTL, model and testbench, and its design description
eco-sources: $(ECO_BUILD)/sources.done

$(ECO_BUILD)/sources.inputs: FORCE
	@$(HASH) $@ scripts/apply_eco.py $(wildcard $(ECO_PATCHES)/*.patch) $(sort $(ECO_SOURCES))

$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.inputs
	$(PYTHON) scripts/apply_eco.py $(ECO_PATCHES) --out $(ECO_BUILD)
	touch $@

ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))')

# The patched RTL through the base synthesis script, the netlist that equivalence compares with
eco-synth: $(ECO_FLOW)/1_synth.v

$(ECO_FLOW)/1_synth.inputs: $(ECO_BUILD)/sources.done $(KIT_DIR)/kit.done FORCE
	@$(HASH) $@ flow/scripts/1_synth.tcl $(ECO_BUILD)/design.json $(wildcard $(ECO_BUILD)/src/rtl/*.sv) \
		$(KIT_DIR)/approved_ss_100C_1v60.lib $(KIT_DIR)/approved_cells.txt $(SETTING_VALUES) --value "TOP=$(TOP)"

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/1_synth.inputs
	RTL_FILES="$(ECO_RTL)" OUT_DIR=$(ECO_FLOW) $(RUN) 1_synth --out $(ECO_FLOW) -- $(YOSYS) -c flow/scripts/1_synth.tcl

# The ECO on the finished release 1.2 database: the patch and its routing, the sizing on its
# extracted wires, and the fill. Each step saves a database, as the base flow's stages do.
eco-flow: $(ECO_FLOW)/$(ECO_NAME).odb

ECO_STAGE_INPUTS = $(call stage_libs,13_finish) flow/lib/eco.tcl flow/lib/sizing.tcl flow/lib/extract.tcl \
	flow/lib/repair.tcl flow/lib/checks.tcl flow/lib/floorplan.tcl $(SDC_FILE) $(KIT_VIEWS) $(BACK_VALUES)

# One ECO step: $(1) is the database it writes, $(2) its script and $(3) the database it starts from
define eco_step
$(ECO_FLOW)/$(1).inputs: $(3) FORCE
	@$$(HASH) $$@ $(2) $(3) $$(ECO_STAGE_INPUTS)

$(ECO_FLOW)/$(1).odb: $(ECO_FLOW)/$(1).inputs
	START_DIR=$$(FLOW_OUT) OUT_DIR=$$(ECO_FLOW) $$(RUN) $(1) --out $$(ECO_FLOW) -- taskset -c $$(ROUTE_CPUS) \
		stdbuf -oL -eL $$(OPENROAD) -no_init -no_splash -exit $(2)
endef

$(eval $(call eco_step,$(ECO_NAME)_routed,$(ECO_PATCHES)/$(ECO_NAME).tcl,$(FLOW_OUT)/13_finish.odb))
$(eval $(call eco_step,$(ECO_NAME)_sized,$(ECO_PATCHES)/size.tcl,$(ECO_FLOW)/$(ECO_NAME)_routed.odb))
$(eval $(call eco_step,$(ECO_NAME),$(ECO_PATCHES)/finish.tcl,$(ECO_FLOW)/$(ECO_NAME)_sized.odb))

eco-gds: $(ECO_FLOW)/$(TOP).gds

$(ECO_FLOW)/gds.inputs: $(ECO_FLOW)/$(ECO_NAME).odb FORCE
	@$(HASH) $@ flow/scripts/stream.py $(ECO_FLOW)/$(ECO_NAME).def $(KIT_DIR)/tech.lef $(KIT_DIR)/cells.lef

$(ECO_FLOW)/$(TOP).gds: $(ECO_FLOW)/gds.inputs
	$(RUN) gds --out $(ECO_FLOW) -- $(KLAYOUT) -zz -r flow/scripts/stream.py -rd def_file=$(ECO_FLOW)/$(ECO_NAME).def \
		-rd kit_dir=$(KIT_DIR) -rd top=$(TOP) -rd out_file=$@

# Reference model tests on the patched model
test-model-force: $(ECO_BUILD)/sources.done
	$(PYTHON) -m pytest $(ECO_BUILD)/src/model -q -p no:cacheprovider

# Sign-off groups of the ECO that need only the sources
signoff-ci-force: $(ECO_BUILD)/sources.done
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_force

# The view scripts and the checks on a finished layout read it under the base flow's stage name
ECO_FINISH := $(ECO_FLOW)/13_finish.odb
$(ECO_FINISH): $(ECO_FLOW)/$(ECO_NAME).odb
	for kind in odb def v; do ln -sf $(ECO_NAME).$$kind $(ECO_FLOW)/13_finish.$$kind; done
	ln -sf $(ECO_NAME)_power.v $(ECO_FLOW)/13_finish_power.v

# Hand-off views of the ECO'd layout. Their headers name the last commit that changed the base
# layout's inputs or the ECO script.
ECO_VIEWS := $(ECO_BUILD)/views
ECO_LAYOUT_INPUTS := $(LAYOUT_INPUTS) $(wildcard $(ECO_PATCHES)/*.tcl)
ECO_LAYOUT_COMMIT = $(shell git log -1 --format=%H -- $(ECO_LAYOUT_INPUTS))$(if $(shell git status --porcelain -- \
	$(ECO_LAYOUT_INPUTS)),+changes)

eco-views: $(ECO_FLOW)/$(TOP).gds $(ECO_FINISH)
	$(call write_views,$(ECO_FLOW),$(ECO_VIEWS),$(ECO_LAYOUT_COMMIT))

# The project's own checks on the ECO'd layout, run by the base targets on its folders. -o keeps
# make from rebuilding the finished stage in the ECO's folder.
ECO_CHECK = $(MAKE) --no-print-directory -o $(ECO_FINISH) FLOW_OUT=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) \
	DESIGN_JSON=$(ECO_BUILD)/design.json ROUTED_CHAINS=$(FLOW_OUT)/10_cts_scan_chains.txt

eco-check-views:
	$(ECO_CHECK) check-views

eco-antenna-gds: $(ECO_FLOW)/$(TOP).gds $(ECO_FINISH)
	$(ECO_CHECK) -o $(ECO_FLOW)/$(TOP).gds REPORT_DIR=$(ECO_BUILD)/reports antenna-gds

eco-check-cells: $(ECO_FINISH)
	$(ECO_CHECK) check-cells-final

eco-check-floorplan: $(ECO_FINISH)
	$(ECO_CHECK) check-floorplan-final

eco-scan-sim: $(ECO_FINISH)
	$(ECO_CHECK) SIM_OUT=$(ECO_BUILD)/vscripts scan-sim-final

eco-clock-report: $(ECO_FINISH)
	$(ECO_CHECK) CLOCK_REPORT_ODB=$(ECO_FINISH) REPORT_DIR=$(ECO_BUILD)/reports clock-report

eco-reset-x-sim: $(ECO_BUILD)/sources.done
	$(PYTHON) scripts/reset_x_sim.py --design $(ECO_BUILD)/design.json --out $(ECO_BUILD)/vscripts/reset_x

eco-inside-bench: $(ECO_BUILD)/sources.done
	$(PYTHON) scripts/inside_bench.py --design $(ECO_BUILD)/design.json --holding-loads \
		--out $(ECO_BUILD)/vscripts/inside_bench

# The inside testbench fails on the ECO's RTL with its holding register mend taken out
eco-test-inside-bench: $(ECO_BUILD)/sources.done
	$(PYTHON) tests/cases/test_inside_bench.py --design $(ECO_BUILD)/design.json --eco \
		--out $(ECO_BUILD)/vscripts/test_inside_bench

# No reset reaches an input of a flop that it does not reset, or of a macro, in the ECO'd netlist
eco-reset-reach: $(ECO_FINISH)
	$(PYTHON) scripts/reset_reach.py $(ECO_FINISH:.odb=.v) --liberty $(KIT_DIR)/approved_ss_100C_1v60.lib \
		--reset apb_reset --reset core_reset

# The sign-off command on the ECO'd layout, every mode and corner
eco-signoff-run: $(ECO_FLOW)/$(TOP).gds $(ECO_FLOW)/1_synth.v
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/trigger_engine_force
