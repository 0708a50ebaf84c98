# Isolation engine: synthesis, layout stages, testbench and lint
# Tool command lines are in tools/tools.mk.

BUILD ?= build
export BUILD

TOP := isolation_engine

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn place cts grt route repair final eco equiv sim lint clean ci FORCE

all: final eco release-1.1 release-1.2 release-1.3 release-1.4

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
FLOW_SETTINGS := flow/settings.tcl flow/rc.tcl tools/layout_hooks.tcl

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
$(eval $(call layout_stage,global_place,$(PNR_DIR)/3_pdn.odb flow/fanout_trees.tcl,$(PNR_DIR)/4_gplace.odb))
$(eval $(call layout_stage,scan_stitch,$(PNR_DIR)/4_gplace.odb,$(PNR_DIR)/5_stitch.odb))
$(eval $(call layout_stage,detail_place,$(PNR_DIR)/5_stitch.odb flow/fanout_trees.tcl,$(PNR_DIR)/6_place.odb $(PNR_DIR)/6_place.def $(PNR_DIR)/6_place.v))
$(eval $(call layout_stage,clock_tree,$(PNR_DIR)/6_place.odb,$(PNR_DIR)/7_cts.odb))
$(eval $(call layout_stage,global_route,$(PNR_DIR)/7_cts.odb,$(PNR_DIR)/8_grt.odb))
$(eval $(call layout_stage,detail_route,$(PNR_DIR)/8_grt.odb,$(PNR_DIR)/9_route.odb))
$(eval $(call layout_stage,route_repair,$(PNR_DIR)/9_route.odb,$(PNR_DIR)/10_repair.odb))
$(eval $(call layout_stage,finish,$(PNR_DIR)/10_repair.odb flow/merge_gds.py flow/draw_layout.tcl,$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final_power.v $(PNR_DIR)/final.spef $(PNR_DIR)/final.gds $(PNR_DIR)/final.png))

# ECO revision on the routed base layout
$(eval $(call layout_stage,eco,$(PNR_DIR)/final.odb constraints/layout_func.sdc flow/merge_gds.py flow/draw_layout.tcl,$(PNR_DIR)/eco.odb $(PNR_DIR)/eco.def $(PNR_DIR)/eco.v $(PNR_DIR)/eco_power.v $(PNR_DIR)/eco.spef $(PNR_DIR)/eco.gds $(PNR_DIR)/eco.png))

# Release 1.1
# The pileup rounding change is a patch on a copy of the RTL, so that the 1.0
# layouts still rebuild from rtl/ as released. The functional ECO stage then
# takes each routed 1.0 layout to release 1.1 with a small patch of gates
# around the existing multiplier, and the equivalence check proves it.
R11_DIR := $(BUILD)/r11
R11_RTL := $(patsubst rtl/%,$(R11_DIR)/rtl/%,$(RTL))
R11_SYNTH_DIR := $(R11_DIR)/synth
R11_PNR_DIR := $(R11_DIR)/pnr
R11_PATCH_DIR := $(R11_DIR)/patch
R11_PATCH := $(R11_PATCH_DIR)/pileup_half.v $(R11_PATCH_DIR)/pileup_increment.v

$(R11_RTL) &: $(RTL) eco/pileup_rounding.patch
	rm -rf $(R11_DIR)/rtl
	mkdir -p $(R11_DIR)/rtl
	cp $(RTL) $(R11_DIR)/rtl/
	patch -s -p1 -d $(R11_DIR) < eco/pileup_rounding.patch

$(R11_DIR)/design.json: design.json scripts/release_design.py $(R11_RTL)
	scripts/release_design.py $(R11_DIR)/rtl $@

$(eval $(call stamp,r11_synth,$(R11_RTL) constraints/flow.sdc tools/synth.tcl,$(SYNTH_VERSION)))

$(R11_SYNTH_DIR)/$(TOP).v &: $(HASH_DIR)/r11_synth
	@mkdir -p $(R11_SYNTH_DIR) $(LOG_DIR)
	BUILD=$(R11_DIR) $(SYNTH) $(R11_RTL) 2>&1 | tee $(LOG_DIR)/r11_synth.log

# The patch's modules, each synthesized on its own with the arrivals of the
# routed lanes
$(eval $(call stamp,r11_patch,$(wildcard eco/pileup_*.sv eco/pileup_*.sdc) tools/synth_patch.tcl,$(SYNTH_VERSION)))

$(R11_PATCH) &: $(HASH_DIR)/r11_patch
	@mkdir -p $(R11_PATCH_DIR) $(LOG_DIR)
	for module in pileup_half pileup_increment; do \
	  $(SYNTH_PATCH) eco/$$module.sv eco/$$module.sdc $(R11_PATCH_DIR)/$$module.v; \
	done 2>&1 | tee $(LOG_DIR)/r11_patch.log

# $(call functional_eco,LAYOUT)
define functional_eco
$(call stamp,r11_$(1),flow/functional_eco.tcl $(FLOW_SETTINGS) flow/merge_gds.py flow/draw_layout.tcl \
  constraints/layout_func.sdc $(PNR_DIR)/$(1).odb $(R11_PATCH),$(PNR_VERSION))

$(R11_PNR_DIR)/$(1).odb $(R11_PNR_DIR)/$(1).def $(R11_PNR_DIR)/$(1).v $(R11_PNR_DIR)/$(1)_power.v \
  $(R11_PNR_DIR)/$(1).spef $(R11_PNR_DIR)/$(1).gds $(R11_PNR_DIR)/$(1).png &: $(HASH_DIR)/r11_$(1)
	@mkdir -p $(R11_PNR_DIR) $(LOG_DIR)
	BUILD=$(R11_DIR) ECO_START=$(PNR_DIR)/$(1).odb ECO_PATCH=$(R11_PATCH_DIR) $(PNR) flow/functional_eco.tcl 2>&1 | \
	  tee $(LOG_DIR)/r11_$(1).log
endef

$(eval $(call functional_eco,final))
$(eval $(call functional_eco,eco))

.PHONY: rtl-1.1 synth-1.1 final-1.1 eco-1.1 release-1.1
rtl-1.1: $(R11_RTL) $(R11_DIR)/design.json
synth-1.1: $(R11_SYNTH_DIR)/$(TOP).v
final-1.1: $(R11_PNR_DIR)/final.gds
eco-1.1: $(R11_PNR_DIR)/eco.gds
release-1.1: rtl-1.1 synth-1.1 final-1.1 eco-1.1

# Release 1.2
# A timing ECO on each routed 1.1 layout. Both are judged on parasitics
# extracted as sign-off extracts them, one SPEF a corner, which the ECO
# stage also writes for its own result and the views take.
R12_DIR := $(BUILD)/r12
R12_PNR_DIR := $(R12_DIR)/pnr
EXTRACT_SETTINGS := flow/extract.tcl flow/settings.tcl flow/rc.tcl tools/layout_hooks.tcl

# $(call extract_1_1,LAYOUT)
define extract_1_1
$(call stamp,r11_extract_$(1),$(EXTRACT_SETTINGS) $(R11_PNR_DIR)/$(1).def,$(EXTRACT_VERSION))

$(R11_PNR_DIR)/parasitics/$(1)_slow.spef $(R11_PNR_DIR)/parasitics/$(1)_typ.spef \
  $(R11_PNR_DIR)/parasitics/$(1)_fast.spef &: $(HASH_DIR)/r11_extract_$(1)
	@mkdir -p $(LOG_DIR)
	BUILD=$(R11_DIR) EXTRACT_LAYOUT=$(1) $(EXTRACT) flow/extract.tcl > $(LOG_DIR)/r11_extract_$(1).log 2>&1 || \
	  { tail -20 $(LOG_DIR)/r11_extract_$(1).log; exit 1; }
endef

# $(call timing_eco,LAYOUT)
define timing_eco
$(call stamp,r12_$(1),flow/timing_eco.tcl $(FLOW_SETTINGS) $(EXTRACT_SETTINGS) \
  flow/merge_gds.py flow/draw_layout.tcl constraints/layout_func.sdc $(R11_PNR_DIR)/$(1).odb \
  $(R11_PNR_DIR)/parasitics/$(1)_slow.spef $(R11_PNR_DIR)/parasitics/$(1)_fast.spef,$(PNR_VERSION) $(EXTRACT_VERSION))

$(R12_PNR_DIR)/$(1).odb $(R12_PNR_DIR)/$(1).def $(R12_PNR_DIR)/$(1).v $(R12_PNR_DIR)/$(1)_power.v \
  $(R12_PNR_DIR)/$(1).gds $(R12_PNR_DIR)/$(1).png $(R12_PNR_DIR)/parasitics/$(1)_slow.spef \
  $(R12_PNR_DIR)/parasitics/$(1)_typ.spef $(R12_PNR_DIR)/parasitics/$(1)_fast.spef &: $(HASH_DIR)/r12_$(1)
	@mkdir -p $(R12_PNR_DIR) $(LOG_DIR)
	BUILD=$(R12_DIR) ECO_START=$(R11_PNR_DIR)/$(1).odb ECO_PARASITICS=$(R11_PNR_DIR)/parasitics \
	  ECO_EXTRACT="$(EXTRACT)" $(PNR_ECO) flow/timing_eco.tcl 2>&1 | \
	  tee $(LOG_DIR)/r12_$(1).log
endef

$(eval $(call extract_1_1,final))
$(eval $(call extract_1_1,eco))
$(eval $(call timing_eco,final))
$(eval $(call timing_eco,eco))

.PHONY: final-1.2 eco-1.2 release-1.2
final-1.2: $(R12_PNR_DIR)/final.gds
eco-1.2: $(R12_PNR_DIR)/eco.gds
release-1.2: release-1.1 final-1.2 eco-1.2

# Release 1.3
# Spare groups in the free sites of each routed 1.2 layout, by the same
# stage on both revisions, with parasitics extracted as sign-off extracts.
R13_DIR := $(BUILD)/r13
R13_PNR_DIR := $(R13_DIR)/pnr

# $(call spare_cells,LAYOUT)
define spare_cells
$(call stamp,r13_$(1),flow/spare_cells.tcl flow/spare_settings.tcl flow/spare_plan.py $(FLOW_SETTINGS) \
  $(EXTRACT_SETTINGS) flow/merge_gds.py flow/draw_layout.tcl constraints/layout_func.sdc $(R12_PNR_DIR)/$(1).odb \
  $(R12_PNR_DIR)/parasitics/$(1)_slow.spef $(R12_PNR_DIR)/parasitics/$(1)_fast.spef,$(PNR_VERSION) $(EXTRACT_VERSION))

$(R13_PNR_DIR)/$(1).odb $(R13_PNR_DIR)/$(1).def $(R13_PNR_DIR)/$(1).v $(R13_PNR_DIR)/$(1)_power.v \
  $(R13_PNR_DIR)/$(1).gds $(R13_PNR_DIR)/$(1).png $(R13_PNR_DIR)/parasitics/$(1)_slow.spef \
  $(R13_PNR_DIR)/parasitics/$(1)_typ.spef $(R13_PNR_DIR)/parasitics/$(1)_fast.spef &: $(HASH_DIR)/r13_$(1)
	@mkdir -p $(R13_PNR_DIR) $(LOG_DIR)
	BUILD=$(R13_DIR) ECO_START=$(R12_PNR_DIR)/$(1).odb ECO_PARASITICS=$(R12_PNR_DIR)/parasitics \
	  ECO_EXTRACT="$(EXTRACT)" $(PNR_ECO) flow/spare_cells.tcl 2>&1 | \
	  tee $(LOG_DIR)/r13_$(1).log
endef

$(eval $(call spare_cells,final))
$(eval $(call spare_cells,eco))

.PHONY: final-1.3 eco-1.3 release-1.3
final-1.3: $(R13_PNR_DIR)/final.gds
eco-1.3: $(R13_PNR_DIR)/eco.gds
release-1.3: release-1.2 final-1.3 eco-1.3

# Release 1.4
# A seed whose tower reached full scale is never isolated. The change is a
# patch on the copy of the 1.1 RTL, synthesized as a whole for sign-off's
# equivalence and RTL checks, and made in metal alone on both routed 1.3
# layouts by gates of their spare groups.
R14_DIR := $(BUILD)/r14
R14_RTL := $(patsubst rtl/%,$(R14_DIR)/rtl/%,$(RTL))
R14_SYNTH_DIR := $(R14_DIR)/synth
R14_PNR_DIR := $(R14_DIR)/pnr
R14_DEFINES := PILEUP_ROUNDING SATURATED_SEED

$(R14_RTL) &: $(R11_RTL) eco/saturated_seed.patch
	rm -rf $(R14_DIR)/rtl
	mkdir -p $(R14_DIR)/rtl
	cp $(R11_RTL) $(R14_DIR)/rtl/
	patch -s -p1 -d $(R14_DIR) < eco/saturated_seed.patch

$(R14_DIR)/design.json: design.json scripts/release_design.py $(R14_RTL)
	scripts/release_design.py $(R14_DIR)/rtl $@ $(R14_DEFINES)

$(eval $(call stamp,r14_synth,$(R14_RTL) constraints/flow.sdc tools/synth.tcl,$(SYNTH_VERSION)))

$(R14_SYNTH_DIR)/$(TOP).v &: $(HASH_DIR)/r14_synth
	@mkdir -p $(R14_SYNTH_DIR) $(LOG_DIR)
	BUILD=$(R14_DIR) $(SYNTH) $(R14_RTL) 2>&1 | tee $(LOG_DIR)/r14_synth.log

# $(call metal_eco,LAYOUT)
define metal_eco
$(call stamp,r14_$(1),flow/metal_eco.tcl flow/spare_settings.tcl tools/metal_eco_hooks.tcl $(FLOW_SETTINGS) \
  $(EXTRACT_SETTINGS) flow/merge_gds.py flow/draw_layout.tcl constraints/layout_func.sdc scripts/compare_routes.py \
  $(R13_PNR_DIR)/$(1).odb $(R13_PNR_DIR)/$(1).def \
  $(R13_PNR_DIR)/parasitics/$(1)_slow.spef $(R13_PNR_DIR)/parasitics/$(1)_fast.spef,$(PNR_VERSION) $(EXTRACT_VERSION))

$(R14_PNR_DIR)/$(1).odb $(R14_PNR_DIR)/$(1).def $(R14_PNR_DIR)/$(1).v $(R14_PNR_DIR)/$(1)_power.v \
  $(R14_PNR_DIR)/$(1).gds $(R14_PNR_DIR)/$(1).png $(R14_PNR_DIR)/parasitics/$(1)_slow.spef \
  $(R14_PNR_DIR)/parasitics/$(1)_typ.spef $(R14_PNR_DIR)/parasitics/$(1)_fast.spef &: $(HASH_DIR)/r14_$(1)
	@mkdir -p $(R14_PNR_DIR) $(LOG_DIR)
	BUILD=$(R14_DIR) ECO_START=$(R13_PNR_DIR)/$(1).odb ECO_PARASITICS=$(R13_PNR_DIR)/parasitics \
	  ECO_EXTRACT="$(EXTRACT)" $(PNR_ECO) flow/metal_eco.tcl 2>&1 | \
	  tee $(LOG_DIR)/r14_$(1).log
endef

$(eval $(call metal_eco,final))
$(eval $(call metal_eco,eco))

.PHONY: rtl-1.4 synth-1.4 final-1.4 eco-1.4 release-1.4
rtl-1.4: $(R14_RTL) $(R14_DIR)/design.json
synth-1.4: $(R14_SYNTH_DIR)/$(TOP).v
final-1.4: $(R14_PNR_DIR)/final.gds
eco-1.4: $(R14_PNR_DIR)/eco.gds
release-1.4: release-1.3 rtl-1.4 synth-1.4 final-1.4 eco-1.4

floorplan: $(PNR_DIR)/1_floorplan.odb
scan: $(PNR_DIR)/2_scan.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/6_place.odb
cts: $(PNR_DIR)/7_cts.odb
grt: $(PNR_DIR)/8_grt.odb
route: $(PNR_DIR)/9_route.odb
repair: $(PNR_DIR)/10_repair.odb
final: $(PNR_DIR)/final.gds
eco: $(PNR_DIR)/eco.gds

# Equivalence of the synthesized netlist with the RTL
equiv: $(SYNTH_DIR)/$(TOP).v
	$(EQUIV) $<

# Testbench, every run that design.json lists
$(SIM_DIR)/V$(TOP)_tb: $(MODELS) $(RTL) $(BENCH)
	@mkdir -p $(SIM_DIR) $(LOG_DIR)
	$(SIM_BUILD) -Mdir $(SIM_DIR) --top-module $(TOP)_tb $^ 2>&1 | tee $(LOG_DIR)/sim_build.log

sim: $(SIM_DIR)/V$(TOP)_tb
	scripts/run_bench.sh $< $(SIM_DIR)

# Testbench on the release 1.1 RTL, with the model's rounded pileup
R11_SIM_DIR := $(R11_DIR)/sim

$(R11_SIM_DIR)/V$(TOP)_tb: $(MODELS) $(R11_RTL) $(BENCH)
	@mkdir -p $(R11_SIM_DIR) $(LOG_DIR)
	$(SIM_BUILD) -DPILEUP_ROUNDING -Mdir $(R11_SIM_DIR) --top-module $(TOP)_tb $^ 2>&1 | tee $(LOG_DIR)/r11_sim_build.log

.PHONY: sim-1.1
sim-1.1: $(R11_SIM_DIR)/V$(TOP)_tb
	scripts/run_bench.sh $< $(R11_SIM_DIR)

# Testbench on the release 1.4 RTL, with the model's rules of release 1.4
R14_SIM_DIR := $(R14_DIR)/sim

$(R14_SIM_DIR)/V$(TOP)_tb: $(MODELS) $(R14_RTL) $(BENCH)
	@mkdir -p $(R14_SIM_DIR) $(LOG_DIR)
	$(SIM_BUILD) $(addprefix -D,$(R14_DEFINES)) -Mdir $(R14_SIM_DIR) --top-module $(TOP)_tb $^ 2>&1 | \
	  tee $(LOG_DIR)/r14_sim_build.log

.PHONY: sim-1.4
sim-1.4: $(R14_SIM_DIR)/V$(TOP)_tb
	scripts/run_bench.sh $< $(R14_SIM_DIR)

# Lint
# The clock gate's model is a latch by design.
lint:
	$(LINT_RTL) $(RTL)
	@mkdir -p $(LINT_DIR)
	@printf '`verilator_config\nlint_off -rule LATCH -file "*tb/cell_models.sv"\n' > $(LINT_DIR)/models.vlt
	$(LINT_SIM) $(LINT_DIR)/models.vlt $(MODELS) $(RTL)

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(BUILD)/equiv $(SIM_DIR) $(LINT_DIR) $(HASH_DIR) $(LOG_DIR)

# Hand-off views of both revisions
# GDS, netlists, and for each corner the constraints of both modes, the
# timing model and the parasitics, each model written in a session of its
# own, then the LEF abstract and the pin order. Each revision's constraints
# of a mode and corner are written with its budgets and with the mean clock
# arrivals that its sign-off run took at that corner, from the effective
# SDC of that run, so the views follow a whole sign-off run of the release.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
SIGNOFF_CORNER_DIRS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# $(call handoff_views,BUILD_DIR,PARASITICS,MODES,SIGNOFF_BASE,SIGNOFF_ECO,FUNC_SDC)
# PARASITICS "extracted" takes each corner's parasitics as sign-off
# extracts them, from release 1.2 on. MODES "func shift" adds the timing
# models of the shift mode (release 1.3 on), each written after the
# functional one of its corner, whose parasitics it reads. SIGNOFF_BASE and
# SIGNOFF_ECO name the sign-off runs of the two revisions under
# $(BUILD)/signoff, and FUNC_SDC the functional constraints that they read.
define handoff_views
	@mkdir -p $(LOG_DIR)
	for revision in base eco; do \
	  layout=$$([ $$revision = base ] && echo final || echo eco); \
	  signoff=$(BUILD)/signoff/$$([ $$revision = base ] && echo $(4) || echo $(5)); \
	  out=$(1)/handoff/$$revision; mkdir -p $$out; \
	  rm -f $$out/*.sdc; \
	  cp $(1)/pnr/$$layout.gds $$out/$(TOP).gds; \
	  cp $(1)/pnr/$$layout.v $$out/$(TOP).v; \
	  cp $(1)/pnr/$${layout}_power.v $$out/$(TOP)_power.v; \
	  for corner in $(HANDOFF_CORNERS); do \
	    corner_dir=$$(echo " $(SIGNOFF_CORNER_DIRS) " | sed -e "s/.* $$corner:\([^ ]*\) .*/\1/"); \
	    for mode in func shift; do \
	      model=$$([ $$mode = func ] && echo timing_model || echo timing_model_shift); \
	      source=$$([ $$mode = func ] && echo $(6) || echo constraints/shift.sdc); \
	      flow/handoff_sdc.py --mode $$mode --revision $$revision --corner $$corner \
	        --source $$source --effective $$signoff/timing/$$mode/$$corner_dir/effective.sdc \
	        --report $$signoff/report.json --def $(1)/pnr/$$layout.def \
	        --sdc $$out/$(TOP)_$${mode}_$$corner.sdc --model-sdc $$out/$${model}_$$corner.sdc || exit 1; \
	    done; \
	  done; \
	  for corner in $(HANDOFF_CORNERS) ""; do \
	    modes="$(or $(3),func)"; [ -n "$$corner" ] || modes=func; \
	    for mode in $$modes; do \
	      log=$(LOG_DIR)/handoff_$$(basename $(1))_$${revision}_$${corner:-lef}; \
	      [ $$mode = func ] || log=$${log}_$$mode; \
	      BUILD=$(1) HANDOFF_REVISION=$$revision HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	        HANDOFF_PARASITICS=$(2) $(PNR) flow/handoff.tcl > $$log.log 2>&1 || \
	        { tail -20 $$log.log; exit 1; }; \
	    done; \
	  done; \
	done
	ls -lR $(1)/handoff
endef

.PHONY: handoff handoff-1.0 handoff-1.1 handoff-1.2 handoff-1.3 handoff-1.4
handoff: handoff-1.4
handoff-1.0: final eco
	$(call handoff_views,$(BUILD),,,$(TOP),$(TOP)_eco,constraints/layout_func.sdc)
handoff-1.1: final-1.1 eco-1.1
	$(call handoff_views,$(R11_DIR),,,$(TOP)_1_1,$(TOP)_eco_1_1,constraints/layout_func.sdc)
handoff-1.2: final-1.2 eco-1.2
	$(call handoff_views,$(R12_DIR),extracted,,$(TOP)_1_2,$(TOP)_eco_1_2,constraints/layout_func.sdc)

# Release 1.3 adds the models of the shift mode and the spare cell map
handoff-1.3: final-1.3 eco-1.3
	$(call handoff_views,$(R13_DIR),extracted,func shift,$(TOP)_1_3,$(TOP)_eco_1_3,constraints/layout_func.sdc)
	for revision in base eco; do \
	  BUILD=$(R13_DIR) HANDOFF_REVISION=$$revision $(PNR) flow/spare_map.tcl \
	    > $(LOG_DIR)/handoff_r13_$${revision}_spares.log 2>&1 || \
	    { tail -20 $(LOG_DIR)/handoff_r13_$${revision}_spares.log; exit 1; }; \
	  tail -1 $(LOG_DIR)/handoff_r13_$${revision}_spares.log; \
	done

# Release 1.4 keeps the views of 1.3, and its spare map marks the spares
# in use
handoff-1.4: final-1.4 eco-1.4
	$(call handoff_views,$(R14_DIR),extracted,func shift,$(TOP)_1_4,$(TOP)_eco_1_4,constraints/func.sdc)
	for revision in base eco; do \
	  BUILD=$(R14_DIR) HANDOFF_REVISION=$$revision $(PNR) flow/spare_map.tcl \
	    > $(LOG_DIR)/handoff_r14_$${revision}_spares.log 2>&1 || \
	    { tail -20 $(LOG_DIR)/handoff_r14_$${revision}_spares.log; exit 1; }; \
	  tail -1 $(LOG_DIR)/handoff_r14_$${revision}_spares.log; \
	done

# Continuous integration
# Sign-off's function checks on the RTL and bench, the flow at full size
# through detailed routing, sign-off's early checks on the placed design, our
# own floorplan, flow, slack and router checks, equivalence of the routed
# netlist with the RTL, and the scan and four-state simulations. The
# function checks read no layout, so they run beside the flow. The early
# checks judge the current functional constraints of both revisions on the
# placed base layout.
SIGNOFF_RUN := signoff run signoff/$(TOP).toml
CI_FUNCTION := lock,design,bench,coverage,mutants

ci:
	@mkdir -p $(BUILD)/signoff $(LOG_DIR)
	@$(SIGNOFF_RUN) --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci_function > $(LOG_DIR)/ci_function.log 2>&1 & \
	function=$$!; \
	status=0; \
	$(MAKE) --no-print-directory -j 2 final eco release-1.1 rtl-1.4 synth-1.4 || status=1; \
	wait $$function || status=1; \
	cat $(LOG_DIR)/ci_function.log; \
	exit $$status
	@signoff run signoff/$(TOP)_1_4.toml --early $(PNR_DIR)/6_place.def --out $(BUILD)/signoff/ci_early \
	  > $(LOG_DIR)/ci_early.log 2>&1 & base=$$!; \
	signoff run signoff/$(TOP)_eco_1_4.toml --early $(PNR_DIR)/6_place.def --out $(BUILD)/signoff/ci_early_eco \
	  > $(LOG_DIR)/ci_early_eco.log 2>&1 & eco=$$!; \
	status=0; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	cat $(LOG_DIR)/ci_early.log $(LOG_DIR)/ci_early_eco.log; \
	exit $$status
	$(PNR) scripts/check_floorplan.tcl
	CHECK_DB=$(PNR_DIR)/final.odb $(PNR) scripts/check_floorplan.tcl
	CHECK_DB=$(PNR_DIR)/eco.odb CHECK_REVISION=eco $(PNR) scripts/check_floorplan.tcl
	CHECK_DB=$(PNR_DIR)/final.odb $(PNR) scripts/check_flow.tcl
	scripts/check_slack.py $(PNR_DIR)/reports/6_place_timing.rpt $(PNR_DIR)/reports/final_timing.rpt \
	  $(PNR_DIR)/reports/eco_timing.rpt
	scripts/check_route.py $(PNR_DIR)/reports/10_repair_drc.rpt
	scripts/check_route.py $(PNR_DIR)/reports/eco_route_drc.rpt
	$(EQUIV) $(PNR_DIR)/final.v scan
	$(EQUIV) $(PNR_DIR)/eco.v scan
	$(MAKE) --no-print-directory check-scan check-xprop CHECK_NETLIST=$(PNR_DIR)/final.v
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(PNR_DIR)/eco.v
	$(MAKE) --no-print-directory ci-1.1
	$(MAKE) --no-print-directory ci-1.2
	$(MAKE) --no-print-directory ci-1.3
	$(MAKE) --no-print-directory ci-1.4

# Release 1.1 in CI
# The ECO stages of both revisions, then the two equivalence proofs side by
# side with sign-off's function checks on the 1.1 RTL and bench and the
# mutants of the rounding, which read no layout, and then our slack and
# router checks and the scan shift.
.PHONY: ci-1.1
ci-1.1: check-release-1.0 synth-1.1 $(R11_PATCH)
	$(MAKE) --no-print-directory -j 2 final-1.1 eco-1.1
	BUILD=$(R11_DIR) DESIGN=$(R11_DIR)/design.json $(EQUIV) $(R11_PNR_DIR)/final.v scan > $(LOG_DIR)/r11_equiv_final.log 2>&1 & \
	final=$$!; \
	BUILD=$(R11_DIR) DESIGN=$(R11_DIR)/design.json $(EQUIV) $(R11_PNR_DIR)/eco.v scan > $(LOG_DIR)/r11_equiv_eco.log 2>&1 & \
	eco=$$!; \
	$(SIGNOFF_R11_RUN) --only lock,design,bench --out $(BUILD)/signoff/ci_function_1_1 \
	  > $(LOG_DIR)/ci_function_1_1.log 2>&1 & \
	function=$$!; \
	scripts/check_pileup_mutants.sh > $(LOG_DIR)/ci_pileup_mutants.log 2>&1 & \
	mutants=$$!; \
	status=0; \
	wait $$final || { status=1; tail -5 $(LOG_DIR)/r11_equiv_final.log; }; \
	wait $$eco || { status=1; tail -5 $(LOG_DIR)/r11_equiv_eco.log; }; \
	wait $$function || status=1; \
	wait $$mutants || status=1; \
	grep -h "Verdict" $(LOG_DIR)/r11_equiv_final.log $(LOG_DIR)/r11_equiv_eco.log; \
	cat $(LOG_DIR)/ci_function_1_1.log $(LOG_DIR)/ci_pileup_mutants.log; \
	exit $$status
	scripts/check_slack.py $(R11_PNR_DIR)/reports/final_timing.rpt $(R11_PNR_DIR)/reports/eco_timing.rpt
	scripts/check_route.py $(R11_PNR_DIR)/reports/final_route_drc.rpt
	scripts/check_route.py $(R11_PNR_DIR)/reports/eco_route_drc.rpt
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(R11_PNR_DIR)/final.v CHECK_DIR=$(BUILD)/checks/base_1_1
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(R11_PNR_DIR)/eco.v CHECK_DIR=$(BUILD)/checks/eco_1_1

# Release 1.2 in CI
# The 1.1 layouts against their release hashes, the timing ECO of both
# revisions side by side, the two equivalence proofs with the 1.1 RTL side
# by side, and our slack and router checks on the ECO's own reports. The
# 1.3 stages, which start from the 1.2 layouts, run beside the proofs.
R12_EQUIV = BUILD=$(R11_DIR) DESIGN=$(R11_DIR)/design.json EQUIV_THREADS=2 $(EQUIV)

.PHONY: ci-1.2
ci-1.2: check-release-1.1
	$(MAKE) --no-print-directory -j 2 final-1.2 eco-1.2
	cp $(R12_PNR_DIR)/final.v $(R12_PNR_DIR)/final_1_2.v
	cp $(R12_PNR_DIR)/eco.v $(R12_PNR_DIR)/eco_1_2.v
	$(R12_EQUIV) $(R12_PNR_DIR)/final_1_2.v scan > $(LOG_DIR)/r12_equiv_final.log 2>&1 & \
	final=$$!; \
	$(R12_EQUIV) $(R12_PNR_DIR)/eco_1_2.v scan > $(LOG_DIR)/r12_equiv_eco.log 2>&1 & \
	eco=$$!; \
	status=0; \
	$(MAKE) --no-print-directory -j 2 final-1.3 eco-1.3 || status=1; \
	wait $$final || { status=1; tail -5 $(LOG_DIR)/r12_equiv_final.log; }; \
	wait $$eco || { status=1; tail -5 $(LOG_DIR)/r12_equiv_eco.log; }; \
	grep -h "Verdict" $(LOG_DIR)/r12_equiv_final.log $(LOG_DIR)/r12_equiv_eco.log; \
	exit $$status
	scripts/check_slack.py $(R12_PNR_DIR)/reports/final_timing.rpt $(R12_PNR_DIR)/reports/eco_timing.rpt
	scripts/check_route.py $(R12_PNR_DIR)/reports/final_route_drc.rpt
	scripts/check_route.py $(R12_PNR_DIR)/reports/eco_route_drc.rpt

# Release 1.3 in CI
# The 1.2 layouts against their release hashes, the spare stage of both
# revisions side by side, the two equivalence proofs with the 1.1 RTL side
# by side, our slack and router checks on the stage's own reports, and the
# spare check. The 1.4 stages, which start from the 1.3 layouts, run
# beside the proofs, and the 1.4 synthesis already ran beside the 1.0
# flow.
.PHONY: ci-1.3
ci-1.3: check-release-1.2
	$(MAKE) --no-print-directory -j 2 final-1.3 eco-1.3
	cp $(R13_PNR_DIR)/final.v $(R13_PNR_DIR)/final_1_3.v
	cp $(R13_PNR_DIR)/eco.v $(R13_PNR_DIR)/eco_1_3.v
	$(R12_EQUIV) $(R13_PNR_DIR)/final_1_3.v scan > $(LOG_DIR)/r13_equiv_final.log 2>&1 & \
	final=$$!; \
	$(R12_EQUIV) $(R13_PNR_DIR)/eco_1_3.v scan > $(LOG_DIR)/r13_equiv_eco.log 2>&1 & \
	eco=$$!; \
	status=0; \
	$(MAKE) --no-print-directory -j 2 rtl-1.4 synth-1.4 final-1.4 eco-1.4 || status=1; \
	wait $$final || { status=1; tail -5 $(LOG_DIR)/r13_equiv_final.log; }; \
	wait $$eco || { status=1; tail -5 $(LOG_DIR)/r13_equiv_eco.log; }; \
	grep -h "Verdict" $(LOG_DIR)/r13_equiv_final.log $(LOG_DIR)/r13_equiv_eco.log; \
	exit $$status
	scripts/check_slack.py $(R13_PNR_DIR)/reports/final_timing.rpt $(R13_PNR_DIR)/reports/eco_timing.rpt
	scripts/check_route.py $(R13_PNR_DIR)/reports/final_route_drc.rpt
	scripts/check_route.py $(R13_PNR_DIR)/reports/eco_route_drc.rpt
	$(MAKE) --no-print-directory check-spares

# Release 1.4 in CI
# The 1.3 layouts against their release hashes, the two proofs of the 1.4
# netlists with the 1.4 RTL side by side with the spare check and the
# directed run of the 1.4 rule on both 1.4 netlists, then our slack and
# router checks on the stage's own reports.
R14_EQUIV = BUILD=$(R14_DIR) DESIGN=$(R14_DIR)/design.json EQUIV_THREADS=2 $(EQUIV)

.PHONY: ci-1.4
ci-1.4: check-release-1.3 rtl-1.4 synth-1.4 final-1.4 eco-1.4
	cp $(R14_PNR_DIR)/final.v $(R14_PNR_DIR)/final_1_4.v
	cp $(R14_PNR_DIR)/eco.v $(R14_PNR_DIR)/eco_1_4.v
	$(R14_EQUIV) $(R14_PNR_DIR)/final_1_4.v scan > $(LOG_DIR)/r14_equiv_final.log 2>&1 & \
	final=$$!; \
	$(R14_EQUIV) $(R14_PNR_DIR)/eco_1_4.v scan > $(LOG_DIR)/r14_equiv_eco.log 2>&1 & \
	eco=$$!; \
	status=0; \
	$(MAKE) --no-print-directory check-spares-1.4 check-gates-1.4 || status=1; \
	wait $$final || { status=1; tail -5 $(LOG_DIR)/r14_equiv_final.log; }; \
	wait $$eco || { status=1; tail -5 $(LOG_DIR)/r14_equiv_eco.log; }; \
	grep -h "Verdict" $(LOG_DIR)/r14_equiv_final.log $(LOG_DIR)/r14_equiv_eco.log; \
	exit $$status
	scripts/check_slack.py $(R14_PNR_DIR)/reports/final_timing.rpt $(R14_PNR_DIR)/reports/eco_timing.rpt
	scripts/check_route.py $(R14_PNR_DIR)/reports/final_route_drc.rpt
	scripts/check_route.py $(R14_PNR_DIR)/reports/eco_route_drc.rpt

# Sign-off
# The whole sign-off run on each revision's layout, then our own checks on
# it. All of them run, and the target fails if any fails. A release is
# judged with SIGNOFF_FLAGS=--release. The current release is 1.4: its
# target also checks that the layouts of 1.0 to 1.3, which it starts from,
# are those of their releases. signoff-1.0 to signoff-1.3 judge the
# earlier layouts again.
SIGNOFF_ECO_RUN := signoff run signoff/$(TOP)_eco.toml
SIGNOFF_R11_RUN := signoff run signoff/$(TOP)_1_1.toml
SIGNOFF_R11_ECO_RUN := signoff run signoff/$(TOP)_eco_1_1.toml
SIGNOFF_R12_RUN := signoff run signoff/$(TOP)_1_2.toml
SIGNOFF_R12_ECO_RUN := signoff run signoff/$(TOP)_eco_1_2.toml
SIGNOFF_R13_RUN := signoff run signoff/$(TOP)_1_3.toml
SIGNOFF_R13_ECO_RUN := signoff run signoff/$(TOP)_eco_1_3.toml
SIGNOFF_R14_RUN := signoff run signoff/$(TOP)_1_4.toml
SIGNOFF_R14_ECO_RUN := signoff run signoff/$(TOP)_eco_1_4.toml
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4
signoff: signoff-1.4

signoff-1.0: final eco
	@status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(PNR_DIR)/final.v CLOCK_DB=$(PNR_DIR)/final.odb || status=1; \
	$(SIGNOFF_ECO_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(PNR_DIR)/eco.v CLOCK_DB=$(PNR_DIR)/eco.odb \
	  CLOCK_SPEF_DIR=$(BUILD)/signoff/$(TOP)_eco/parasitics EM_DB=$(PNR_DIR)/eco.odb \
	  EM_DIR=$(BUILD)/signoff/$(TOP)_eco/ir CHECK_DIR=$(BUILD)/checks/eco || status=1; \
	exit $$status

signoff-1.1: release-1.1
	@status=0; \
	$(MAKE) --no-print-directory check-release-1.0 || status=1; \
	$(SIGNOFF_R11_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(R11_PNR_DIR)/final.v CLOCK_DB=$(R11_PNR_DIR)/final.odb \
	  CLOCK_SPEF_DIR=$(BUILD)/signoff/$(TOP)_1_1/parasitics EM_DB=$(R11_PNR_DIR)/final.odb \
	  EM_DIR=$(BUILD)/signoff/$(TOP)_1_1/ir XPROP_RTL_DIR=$(R11_DIR)/rtl CHECK_DIR=$(BUILD)/checks/base_1_1 || status=1; \
	$(SIGNOFF_R11_ECO_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(R11_PNR_DIR)/eco.v CLOCK_DB=$(R11_PNR_DIR)/eco.odb \
	  CLOCK_SPEF_DIR=$(BUILD)/signoff/$(TOP)_eco_1_1/parasitics EM_DB=$(R11_PNR_DIR)/eco.odb \
	  EM_DIR=$(BUILD)/signoff/$(TOP)_eco_1_1/ir XPROP_RTL_DIR=$(R11_DIR)/rtl CHECK_DIR=$(BUILD)/checks/eco_1_1 || status=1; \
	exit $$status

signoff-1.2: release-1.2
	@status=0; \
	$(MAKE) --no-print-directory check-release-1.0 check-release-1.1 || status=1; \
	$(SIGNOFF_R12_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(R12_PNR_DIR)/final.v CLOCK_DB=$(R12_PNR_DIR)/final.odb \
	  CLOCK_SPEF_DIR=$(BUILD)/signoff/$(TOP)_1_2/parasitics EM_DB=$(R12_PNR_DIR)/final.odb \
	  EM_DIR=$(BUILD)/signoff/$(TOP)_1_2/ir XPROP_RTL_DIR=$(R11_DIR)/rtl CHECK_DIR=$(BUILD)/checks/base_1_2 || status=1; \
	$(SIGNOFF_R12_ECO_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(R12_PNR_DIR)/eco.v CLOCK_DB=$(R12_PNR_DIR)/eco.odb \
	  CLOCK_SPEF_DIR=$(BUILD)/signoff/$(TOP)_eco_1_2/parasitics EM_DB=$(R12_PNR_DIR)/eco.odb \
	  EM_DIR=$(BUILD)/signoff/$(TOP)_eco_1_2/ir XPROP_RTL_DIR=$(R11_DIR)/rtl CHECK_DIR=$(BUILD)/checks/eco_1_2 || status=1; \
	exit $$status

signoff-1.3: release-1.3
	@status=0; \
	$(MAKE) --no-print-directory check-release-1.0 check-release-1.1 check-release-1.2 || status=1; \
	$(SIGNOFF_R13_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(R13_PNR_DIR)/final.v CLOCK_DB=$(R13_PNR_DIR)/final.odb \
	  CLOCK_SPEF_DIR=$(BUILD)/signoff/$(TOP)_1_3/parasitics EM_DB=$(R13_PNR_DIR)/final.odb \
	  EM_DIR=$(BUILD)/signoff/$(TOP)_1_3/ir XPROP_RTL_DIR=$(R11_DIR)/rtl CHECK_DIR=$(BUILD)/checks/base_1_3 || status=1; \
	$(SIGNOFF_R13_ECO_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(R13_PNR_DIR)/eco.v CLOCK_DB=$(R13_PNR_DIR)/eco.odb \
	  CLOCK_SPEF_DIR=$(BUILD)/signoff/$(TOP)_eco_1_3/parasitics EM_DB=$(R13_PNR_DIR)/eco.odb \
	  EM_DIR=$(BUILD)/signoff/$(TOP)_eco_1_3/ir XPROP_RTL_DIR=$(R11_DIR)/rtl CHECK_DIR=$(BUILD)/checks/eco_1_3 || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	exit $$status

signoff-1.4: release-1.4
	@status=0; \
	$(MAKE) --no-print-directory check-release-1.0 check-release-1.1 check-release-1.2 check-release-1.3 \
	  check-release-1.4 || status=1; \
	$(SIGNOFF_R14_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(R14_PNR_DIR)/final.v CLOCK_DB=$(R14_PNR_DIR)/final.odb \
	  CLOCK_SPEF_DIR=$(BUILD)/signoff/$(TOP)_1_4/parasitics EM_DB=$(R14_PNR_DIR)/final.odb \
	  EM_DIR=$(BUILD)/signoff/$(TOP)_1_4/ir XPROP_RTL_DIR=$(R14_DIR)/rtl CHECK_DIR=$(BUILD)/checks/base_1_4 || status=1; \
	$(SIGNOFF_R14_ECO_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(R14_PNR_DIR)/eco.v CLOCK_DB=$(R14_PNR_DIR)/eco.odb \
	  CLOCK_SPEF_DIR=$(BUILD)/signoff/$(TOP)_eco_1_4/parasitics EM_DB=$(R14_PNR_DIR)/eco.odb \
	  EM_DIR=$(BUILD)/signoff/$(TOP)_eco_1_4/ir XPROP_RTL_DIR=$(R14_DIR)/rtl CHECK_DIR=$(BUILD)/checks/eco_1_4 || status=1; \
	$(MAKE) --no-print-directory check-spares-1.4 check-gates-1.4 || status=1; \
	exit $$status

# Release 1.4 layouts
# The DEFs of the 1.4 layouts of runs R12 and E11, as a clean build of
# 363925f gave them. Later changes to the constraints and views leave the
# layouts as they are, so they must come out byte for byte.
RELEASE_1_4_DEFS := \
  final.def:1c846c5397dd79901f4bd1cd8f87cafae13cedd6a0a4ded3e29ecf02341cc267 \
  eco.def:008b10aa1150c65f0c8a428e93216cf8f77a4396144bbc999876cc3096c40f52

.PHONY: check-release-1.4
check-release-1.4: release-1.4
	@status=0; \
	for entry in $(RELEASE_1_4_DEFS); do \
	  file=$(R14_PNR_DIR)/$${entry%%:*}; \
	  built=$$(sha256sum $$file | cut -d' ' -f1); \
	  if [ "$$built" = "$${entry#*:}" ]; then \
	    echo "PASS release 1.4 $$file"; \
	  else \
	    echo "FAIL release 1.4 $$file: sha256 $$built"; status=1; \
	  fi; \
	done; \
	exit $$status

# Release 1.3 layouts
# The DEFs of the 1.3 release runs R10 and E9, which release 1.4 starts from
RELEASE_1_3_DEFS := \
  final.def:26c3cf1cbc52a06ceecb5b295b1d944f40aedfb3fad91510ca59ec6a2d7556cd \
  eco.def:ed9d146367a432869bf62208c35b1da04fca5927830bce0d1b02c68e5660fd34

.PHONY: check-release-1.3
check-release-1.3: release-1.3
	@status=0; \
	for entry in $(RELEASE_1_3_DEFS); do \
	  file=$(R13_PNR_DIR)/$${entry%%:*}; \
	  built=$$(sha256sum $$file | cut -d' ' -f1); \
	  if [ "$$built" = "$${entry#*:}" ]; then \
	    echo "PASS release 1.3 $$file"; \
	  else \
	    echo "FAIL release 1.3 $$file: sha256 $$built"; status=1; \
	  fi; \
	done; \
	exit $$status

# Release 1.2 layouts
# The DEFs of the 1.2 release runs R8 and E7, which release 1.3 starts from
RELEASE_1_2_DEFS := \
  final.def:5fc23ab9b0eb8526d9d160406ef6d34cd3d29bcde8ca84dd77129cc3f4e1265c \
  eco.def:8cd699e87a303c6ca1fb6fdfc9d9932e5123857d562d4d6a3888f67943479443

.PHONY: check-release-1.2
check-release-1.2: release-1.2
	@status=0; \
	for entry in $(RELEASE_1_2_DEFS); do \
	  file=$(R12_PNR_DIR)/$${entry%%:*}; \
	  built=$$(sha256sum $$file | cut -d' ' -f1); \
	  if [ "$$built" = "$${entry#*:}" ]; then \
	    echo "PASS release 1.2 $$file"; \
	  else \
	    echo "FAIL release 1.2 $$file: sha256 $$built"; status=1; \
	  fi; \
	done; \
	exit $$status

# Release 1.1 layouts
# The DEFs of the 1.1 release runs R6 and E5, which release 1.2 starts from
RELEASE_1_1_DEFS := \
  final.def:64d6bc0a6b4d2e023a56bcce82cc815df33fdbcc6e23e1119c8a19f3806533bc \
  eco.def:34d6e1cff70fa487acb8685bf5424106cc128f175ab4e7a2c2a8cda1d5f8b5d9

.PHONY: check-release-1.1
check-release-1.1: release-1.1
	@status=0; \
	for entry in $(RELEASE_1_1_DEFS); do \
	  file=$(R11_PNR_DIR)/$${entry%%:*}; \
	  built=$$(sha256sum $$file | cut -d' ' -f1); \
	  if [ "$$built" = "$${entry#*:}" ]; then \
	    echo "PASS release 1.1 $$file"; \
	  else \
	    echo "FAIL release 1.1 $$file: sha256 $$built"; status=1; \
	  fi; \
	done; \
	exit $$status

# Release 1.0 layouts
# The DEFs of the 1.0 release runs R5 and E3. Every build of release 1.1
# starts from these layouts, so they must come out byte for byte.
RELEASE_1_0_DEFS := \
  final.def:dc03c3275067c3dd52c5161b99f080f0cc11aed2ed49b80efffb1d7200b45212 \
  eco.def:e6503ac4d95797c1b9535477151c96379083c5d6e37181222a0488560feed4f5

.PHONY: check-release-1.0
check-release-1.0: final eco
	@status=0; \
	for entry in $(RELEASE_1_0_DEFS); do \
	  file=$(PNR_DIR)/$${entry%%:*}; \
	  built=$$(sha256sum $$file | cut -d' ' -f1); \
	  if [ "$$built" = "$${entry#*:}" ]; then \
	    echo "PASS release 1.0 $$file"; \
	  else \
	    echo "FAIL release 1.0 $$file: sha256 $$built"; status=1; \
	  fi; \
	done; \
	exit $$status

# Our own checks
# The ones that sign-off does not make: scan shift through every chain, no
# unknown control output after reset, insertion delay and skew of the clk
# tree at every corner, and DC current density in the supply grid. Each
# prints a PASS or FAIL line per item. The netlist and databases can be
# pointed at later stages, such as CHECK_NETLIST=build/pnr/final.v.
.PHONY: checks check-scan check-xprop check-clock check-em check-handoff

CHECK_DIR := $(BUILD)/checks
CHECK_NETLIST ?= $(PNR_DIR)/6_place.v
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
CLOCK_DB ?= $(PNR_DIR)/7_cts.odb
CLOCK_CORNERS := slow typ fast
EM_DB ?= $(PNR_DIR)/final.odb
XPROP_RTL_DIR ?= rtl
XPROP_RTL := $(XPROP_RTL_DIR)/isolation_pkg.sv \
  $(filter-out %/isolation_pkg.sv,$(sort $(wildcard $(XPROP_RTL_DIR)/*.sv)))
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODELS := $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
  $(filter-out tb/cell_models.sv,$(MODELS))

# A simulation passes only when its bench ends on a summary with no failure.
# $(call check_run,LOG,COMMAND)
check_run = $(2) 2>&1 | tee $(CHECK_DIR)/$(1).log && grep -q ' 0 failed$$' $(CHECK_DIR)/$(1).log

# A layout check run, whose log keeps the tool's messages
# $(call check_layout,LOG,COMMAND)
check_layout = { $(2) > $(CHECK_DIR)/$(1).log 2>&1 && run=0 || run=$$?; \
  grep -E '^(PASS|FAIL|MISS|note:)' $(CHECK_DIR)/$(1).log || true; \
  grep -q -E '^(PASS|FAIL|MISS)' $(CHECK_DIR)/$(1).log && found=1 || \
    { found=0; echo "FAIL $(1): no result, see $(CHECK_DIR)/$(1).log"; }; \
  [ $$run -eq 0 ] && [ $$found -eq 1 ] && ! grep -q '^FAIL' $(CHECK_DIR)/$(1).log; }

checks:
	@status=0; \
	for check in scan xprop clock em; do \
	  $(MAKE) --no-print-directory check-$$check || status=1; \
	done; \
	exit $$status

check-scan: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)
	$(call check_run,scan_shift,$(SIM4_GATES) -DFUNCTIONAL $(GATE_MODELS) $< scripts/scan_shift_bench.sv \
	  --top scan_shift_bench +chains=$(SCAN_CHAINS))

check-xprop: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call check_run,xprop_rtl,$(SIM4) -DFUNCTIONAL $(MODELS) $(XPROP_RTL) scripts/xprop_bench.sv \
	  --top xprop_bench +label=rtl) || status=1; \
	$(call check_run,xprop_netlist,$(SIM4_GATES) -DFUNCTIONAL $(GATE_MODELS) $< scripts/xprop_bench.sv \
	  --top xprop_bench +label=netlist) || status=1; \
	exit $$status

check-clock:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  $(call check_layout,clock_$$corner,CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner \
	    $(if $(CLOCK_SPEF_DIR),CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR)) \
	    $(PNR) scripts/check_clock_tree.tcl) || status=1; \
	done; \
	exit $$status

check-em:
	@mkdir -p $(CHECK_DIR)
	@$(call check_layout,current_density,EM_DB=$(EM_DB) $(if $(EM_DIR),EM_DIR=$(EM_DIR)) \
	  $(PNR) scripts/check_current_density.tcl)

# Spare groups of the 1.3 layouts
# Every cell should lie within 150 um of a whole group. The 1.2 layouts
# leave no span for the spare flip-flop within that reach of some cells in
# the ingest column, beside the spine and in its channels, so each layout
# is held to the count of such cells recorded at release and the rest is
# reported as a miss (release notes, section Release 1.3).
SPARE_DBS ?= final:$(R13_PNR_DIR)/final.odb eco:$(R13_PNR_DIR)/eco.odb
SPARE_SPREAD_RECORDS ?= final:9550 eco:9573
SPARE_PATCH ?=
SPARE_LOG ?= spares

.PHONY: check-spares check-spares-1.4
# The layouts are checked side by side, each into a log of its own, and
# the results are printed in the order of SPARE_DBS.
check-spares:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for entry in $(SPARE_DBS); do \
	  layout=$${entry%%:*}; \
	  record=$$(for pair in $(SPARE_SPREAD_RECORDS); do [ $${pair%%:*} != $$layout ] || echo $${pair#*:}; done); \
	  ( $(call check_layout,$(SPARE_LOG)_$$layout,SPARE_DB=$${entry#*:} SPARE_SPREAD_RECORD=$$record \
	    SPARE_PATCH=$(SPARE_PATCH) $(PNR) scripts/check_spares.tcl) > $(CHECK_DIR)/$(SPARE_LOG)_$$layout.result ) & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for entry in $(SPARE_DBS); do cat $(CHECK_DIR)/$(SPARE_LOG)_$${entry%%:*}.result; done; \
	exit $$status

# The 1.4 layouts use spares of a few groups for the saturated-seed patch,
# which the check follows from the output registers. Groups in use no
# longer count as whole for the spread.
check-spares-1.4:
	$(MAKE) --no-print-directory check-spares SPARE_DBS="final:$(R14_PNR_DIR)/final.odb eco:$(R14_PNR_DIR)/eco.odb" \
	  SPARE_SPREAD_RECORDS="final:11165 eco:10378" SPARE_PATCH=saturated_seed SPARE_LOG=spares_1_4

# The directed run of the release 1.4 rule on both routed 1.4 netlists, in
# the four-state simulator with the kit's cell models. A run passes when
# its last line is BENCH PASS.
GATE_NETLISTS ?= base:$(R14_PNR_DIR)/final.v eco:$(R14_PNR_DIR)/eco.v
GATE_RUN ?= +test=saturated_seed +seed=12

# Picture of the 1.4 change on each layout, beside the layout's own
.PHONY: pictures-1.4
pictures-1.4: final-1.4 eco-1.4
	for stage in final eco; do \
	  QT_QPA_PLATFORM=offscreen STAGE=$$stage BUILD=$(R14_DIR) openroad -gui -exit flow/draw_change.tcl \
	    > $(LOG_DIR)/r14_$${stage}_change.log 2>&1 || { tail -5 $(LOG_DIR)/r14_$${stage}_change.log; exit 1; }; \
	done

.PHONY: check-gates-1.4
check-gates-1.4:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for entry in $(GATE_NETLISTS); do \
	  log=$(CHECK_DIR)/saturated_seed_$${entry%%:*}.log; \
	  $(SIM4_GATES) -DFUNCTIONAL $(addprefix -D,$(R14_DEFINES)) $(GATE_MODELS) $${entry#*:} $(BENCH) \
	    --top $(TOP)_tb $(GATE_RUN) +period_ns=6.25 > $$log 2>&1 || true; \
	  if [ "$$(grep -x 'BENCH PASS\|BENCH FAIL' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS saturated_seed on $${entry#*:}"; \
	  else \
	    echo "FAIL saturated_seed on $${entry#*:}, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Hand-off views of both revisions against the layouts and the block's own
# timing. The LEF and pin order are checked in one session, and each
# corner's model in a session of its own, since with several corners loaded
# the fast model is timed with slow delays.
HANDOFF_REVISIONS ?= base eco
HANDOFF_PARASITICS ?=
HANDOFF_MODES ?= func
# The sign-off runs of the base and ECO revisions, whose effective SDC each
# revision's hand-off constraints must give
HANDOFF_SIGNOFF ?= $(TOP) $(TOP)_eco
SIGNOFF_DIR ?= $(BUILD)/signoff

check-handoff:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	  $(call check_layout,handoff_$$revision,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_REVISION=$$revision \
	    HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) $(PNR) scripts/check_handoff.tcl) || status=1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	      log=handoff_$${revision}_$$corner; \
	      [ $$mode = func ] || log=$${log}_$$mode; \
	      $(call check_layout,$$log,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_REVISION=$$revision HANDOFF_CORNER=$$corner \
	        HANDOFF_MODE=$$mode HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) $(PNR) scripts/check_handoff.tcl) || status=1; \
	    done; \
	    corner_dir=$$(echo " $(SIGNOFF_CORNER_DIRS) " | sed -e "s/.* $$corner:\([^ ]*\) .*/\1/"); \
	    [ $$(echo $(HANDOFF_SIGNOFF) | wc -w) -eq 2 ] || { echo "FAIL HANDOFF_SIGNOFF names $(HANDOFF_SIGNOFF), not two runs"; exit 1; }; \
	    signoff=$$(echo $(HANDOFF_SIGNOFF) | cut -d' ' -f$$([ $$revision = base ] && echo 1 || echo 2)); \
	    for mode in func shift; do \
	      $(call check_layout,handoff_sdc_$${revision}_$${mode}_$$corner,HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(CHECK_DIR) \
	        HANDOFF_REVISION=$$revision HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	        SIGNOFF_EFFECTIVE=$(SIGNOFF_DIR)/$$signoff/timing/$$mode/$$corner_dir/effective.sdc \
	        $(PNR) scripts/check_handoff_sdc.tcl) || status=1; \
	    done; \
	  done; \
	done; \
	exit $$status

# The views of releases 1.1 to 1.3, checked the same way in their own build
# folders, with the shift models from release 1.3
.PHONY: check-handoff-1.1 check-handoff-1.2 check-handoff-1.3 check-handoff-1.4
check-handoff-1.1:
	$(MAKE) --no-print-directory check-handoff BUILD=$(R11_DIR) SIGNOFF_DIR=$(BUILD)/signoff \
	  HANDOFF_SIGNOFF="$(TOP)_1_1 $(TOP)_eco_1_1"
check-handoff-1.2:
	$(MAKE) --no-print-directory check-handoff BUILD=$(R12_DIR) SIGNOFF_DIR=$(BUILD)/signoff \
	  HANDOFF_SIGNOFF="$(TOP)_1_2 $(TOP)_eco_1_2" HANDOFF_PARASITICS=extracted
check-handoff-1.3:
	$(MAKE) --no-print-directory check-handoff BUILD=$(R13_DIR) SIGNOFF_DIR=$(BUILD)/signoff \
	  HANDOFF_SIGNOFF="$(TOP)_1_3 $(TOP)_eco_1_3" HANDOFF_PARASITICS=extracted HANDOFF_MODES="func shift"
check-handoff-1.4:
	$(MAKE) --no-print-directory check-handoff BUILD=$(R14_DIR) SIGNOFF_DIR=$(BUILD)/signoff \
	  HANDOFF_SIGNOFF="$(TOP)_1_4 $(TOP)_eco_1_4" HANDOFF_PARASITICS=extracted HANDOFF_MODES="func shift"

# Fanout trees
# Every net of over 64 sinks with its buffers, depth and sink arrivals, at
# slow and fast in both modes, and under the flow's constraints, which leave
# scan_en free where both modes hold it constant.
.PHONY: report-trees
TREE_DB ?= $(PNR_DIR)/final.odb
TREE_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)/parasitics
TREE_DIR ?= $(BUILD)/checks/trees

report-trees:
	@mkdir -p $(TREE_DIR)
	for corner in slow fast; do \
	  for mode in func shift flow; do \
	    TREE_DB=$(TREE_DB) TREE_SPEF_DIR=$(TREE_SPEF_DIR) TREE_CORNER=$$corner TREE_MODE=$$mode \
	      $(PNR) scripts/report_fanout_trees.tcl > $(TREE_DIR)/$${corner}_$$mode.log 2>&1 || \
	      { tail -5 $(TREE_DIR)/$${corner}_$$mode.log; exit 1; }; \
	    grep -E '^(note|trees)' $(TREE_DIR)/$${corner}_$$mode.log; \
	  done; \
	done
