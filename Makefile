# Isolation engine: synthesis, layout stages, testbench and lint
# Tool command lines are in tools/tools.mk.

BUILD ?= build
export BUILD

TOP := isolation_engine

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn place equiv sim lint clean ci FORCE

all: place

# Sources and models
RTL := rtl/isolation_pkg.sv $(filter-out rtl/isolation_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH := model/isolation_model.sv tb/isolation_engine_tb.sv
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS := tb/cell_models.sv \
  $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
SIM_DIR := $(BUILD)/sim
LINT_DIR := $(BUILD)/lint
HASH_DIR := $(BUILD)/hash
LOG_DIR := $(BUILD)/logs

# Content stamps
# A stage depends on a stamp that holds the hashes of its inputs and the
# tool's version. The stamp is rewritten only when one of them changes, so a
# new checkout over a kept build folder redoes only what it really changed.
# $(call stamp,NAME,FILES,VERSION)
define stamp
$(HASH_DIR)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo "$(3)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# Synthesis
$(eval $(call stamp,synth,$(RTL) constraints/flow.sdc tools/synth.tcl,$(SYNTH_VERSION)))

$(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc &: $(HASH_DIR)/synth
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	$(SYNTH) $(RTL) 2>&1 | tee $(LOG_DIR)/synth.log

synth: $(SYNTH_DIR)/$(TOP).v

# Layout stages
# Each stage reads the database of the one before and writes its own. All of
# them share flow/settings.tcl.
FLOW_SETTINGS := flow/settings.tcl

# $(call layout_stage,SCRIPT,INPUTS,OUTPUTS)
define layout_stage
$(call stamp,$(1),flow/$(1).tcl $(FLOW_SETTINGS) $(2),$(PNR_VERSION))

$(3) &: $(HASH_DIR)/$(1)
	@mkdir -p $(PNR_DIR) $(LOG_DIR)
	$(PNR) flow/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(1).log
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,scan_swap,$(PNR_DIR)/1_floorplan.odb,$(PNR_DIR)/2_scan.odb))
$(eval $(call layout_stage,power_grid,$(PNR_DIR)/2_scan.odb,$(PNR_DIR)/3_pdn.odb))
$(eval $(call layout_stage,global_place,$(PNR_DIR)/3_pdn.odb,$(PNR_DIR)/4_gplace.odb))
$(eval $(call layout_stage,scan_stitch,$(PNR_DIR)/4_gplace.odb,$(PNR_DIR)/5_stitch.odb))
$(eval $(call layout_stage,detail_place,$(PNR_DIR)/5_stitch.odb,$(PNR_DIR)/6_place.odb $(PNR_DIR)/6_place.def $(PNR_DIR)/6_place.v))

floorplan: $(PNR_DIR)/1_floorplan.odb
scan: $(PNR_DIR)/2_scan.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/6_place.odb

# Equivalence of the synthesized netlist with the RTL
equiv: $(SYNTH_DIR)/$(TOP).v
	$(EQUIV) $<

# Testbench, every run that design.json lists
$(SIM_DIR)/V$(TOP)_tb: $(MODELS) $(RTL) $(BENCH)
	@mkdir -p $(SIM_DIR) $(LOG_DIR)
	$(SIM_BUILD) -Mdir $(SIM_DIR) --top-module $(TOP)_tb $^ 2>&1 | tee $(LOG_DIR)/sim_build.log

sim: $(SIM_DIR)/V$(TOP)_tb
	scripts/run_bench.sh $< $(SIM_DIR)

# Lint
# The clock gate's model is a latch by design.
lint:
	$(LINT_RTL) $(RTL)
	@mkdir -p $(LINT_DIR)
	@printf '`verilator_config\nlint_off -rule LATCH -file "*tb/cell_models.sv"\n' > $(LINT_DIR)/models.vlt
	$(LINT_SIM) $(LINT_DIR)/models.vlt $(MODELS) $(RTL)

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(BUILD)/equiv $(SIM_DIR) $(LINT_DIR) $(HASH_DIR) $(LOG_DIR)

# Continuous integration
# Sign-off's function checks on the RTL and bench, the flow at full size,
# sign-off's early checks on the placed design, our own floorplan, flow and
# slack checks, and equivalence of the placed netlist with the RTL.
SIGNOFF_RUN := signoff run signoff/$(TOP).toml
CI_FUNCTION := lock,design,bench

ci: place
	$(SIGNOFF_RUN) --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci_function
	$(SIGNOFF_RUN) --early $(PNR_DIR)/6_place.def --out $(BUILD)/signoff/ci_early
	$(PNR) scripts/check_floorplan.tcl
	$(PNR) scripts/check_flow.tcl
	scripts/check_slack.py $(PNR_DIR)/reports/6_place_timing.rpt
	$(EQUIV) $(PNR_DIR)/6_place.v scan
