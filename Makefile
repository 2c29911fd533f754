include tools/tools.mk

THREADS := 4
ROUTE_THREADS := 8

# BUILDS
# sdvmux is the block at 24 channels, sdvmux32 the derivative at 32. Each build has its design
# JSON, sign-off configuration, build folder, outline, chain table and view name; the RTL, bench,
# constraints and flow are shared. 'make TARGET' is sdvmux's, 'make TARGET-sdvmux32' (or
# 'make DESIGN=sdvmux32 TARGET') the derivative's, and both can run at once.
BUILDS := sdvmux sdvmux32
DESIGN := sdvmux
ifeq ($(filter $(DESIGN),$(BUILDS)),)
$(error DESIGN is $(DESIGN), not one of $(BUILDS))
endif
DESIGN_JSON := designs/$(DESIGN).json
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
BUILD := build/$(DESIGN)
SYNTH := $(BUILD)/synth
PNR := $(BUILD)/pnr
STAMPS := $(BUILD)/stamps
MODES := func shift capture
SDC_FILES := $(foreach mode,$(MODES),constraints/$(mode).sdc)
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
# The build's defines (the channel count) as NAME=VALUE words, for synthesis and the equivalence
DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in json.load(open(sys.argv[1]))["defines"].items()))' $(DESIGN_JSON))
CHANNELS := $(patsubst SDVMUX_CHANNELS=%,%,$(filter SDVMUX_CHANNELS=%,$(DEFINES)))
ifeq ($(CHANNELS),)
$(error $(DESIGN_JSON) sets no SDVMUX_CHANNELS)
endif
OUTLINE := flow/outline_$(DESIGN).tcl
CHAIN_TABLE := doc/scan_chains_$(DESIGN).rst
VIEW := $(DESIGN)
# The layout picture and the drop maps: doc/ for sdvmux, doc/sdvmux32/ for the derivative
IR_IMAGES := $(if $(filter sdvmux,$(DESIGN)),doc,doc/$(DESIGN))

# A target of another build: make TARGET-NAME runs make DESIGN=NAME TARGET
$(foreach build,$(BUILDS),%-$(build)):
	@$(MAKE) --no-print-directory DESIGN=$(lastword $(subst -, ,$@)) $(patsubst %-$(lastword $(subst -, ,$@)),%,$@)

export FLOW_BUILD := $(PNR)
export FLOW_THREADS := $(THREADS)
export FLOW_ROUTE_THREADS := $(ROUTE_THREADS)
export FLOW_NETLIST := $(SYNTH)/sdvmux.v
export FLOW_OUTLINE := $(OUTLINE)
# The build's own ECO entries, where it has any
export FLOW_ECO_ENTRIES := $(wildcard flow/eco_$(DESIGN).tcl)

.PHONY: all size-table freeze-outline group-latency data-slew synth floorplan place cts route eco final gds views handoff handoff-check layout-picture ci-flow equiv equiv-ci equiv-release equiv-faults early early-ci bench model signoff ir-crosscheck targets ci FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# A stamp holds the hash of its inputs and is rewritten only when that changes, so a stage is
# redone when the content of its inputs changes and not when a file is merely touched.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a command into a log, and shows the log's end if it fails.
define logged
	$(1) > $(2) 2>&1 || { tail -n 30 $(2); echo "failed, see $(2)"; exit 1; }
endef

# SYNTHESIS
$(STAMPS)/synth: $(DESIGN_JSON) $(RTL) constraints/func.sdc scripts/check_channels.py $(SYNTH_TOOL_FILES) FORCE
	$(stamp)

$(SYNTH)/sdvmux.v: $(STAMPS)/synth
	rm -rf $(SYNTH)
	mkdir -p $(SYNTH)
	$(call logged,SYNTH_DEFINES="$(DEFINES)" $(SYNTHESIZE) $(SYNTH) $(THREADS) constraints/func.sdc $(RTL),$(SYNTH)/synth.log)
	$(call logged,python3 scripts/check_channels.py --registers $(SYNTH)/registers.txt --channels $(CHANNELS),$(SYNTH)/channels.log)

synth: $(SYNTH)/sdvmux.v
	@cat $(SYNTH)/reports/area.txt

# The size table by unit of doc/plan.rst, "Cell count": synthesis of both builds with the
# hierarchy kept, in build/sizes/NAME
size-table:
	$(foreach build,$(BUILDS),rm -rf build/sizes/$(build) && mkdir -p build/sizes/$(build) && \
	  $(call logged,SYNTH_BY_UNIT=1 SYNTH_DEFINES="$(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in json.load(open("designs/$(build).json"))["defines"].items()))')" \
	  $(SYNTHESIZE) build/sizes/$(build) $(THREADS) constraints/func.sdc $(RTL),build/sizes/$(build)/synth.log) &&) true
	python3 scripts/size_by_unit.py $(foreach build,$(BUILDS),--build $(build) build/sizes/$(build)/reports/cells_by_module.txt)

# LAYOUT STAGES
# $(call layout_stage,DATABASE,SCRIPT,INPUTS)
define layout_stage
$(STAMPS)/$(1): $(3) flow/kit.tcl flow/$(2).tcl $(LAYOUT_TOOL_FILES) FORCE
	$$(stamp)

$(PNR)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(PNR)
	$$(call logged,$(LAYOUT) flow/$(2).tcl,$(PNR)/$(1).log)
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(SYNTH)/sdvmux.v constraints/func.sdc $(wildcard $(OUTLINE))))
$(eval $(call layout_stage,2_macros,macros,$(PNR)/1_floorplan.odb))
$(eval $(call layout_stage,3_pins,pins,$(PNR)/2_macros.odb constraints/func.sdc))
$(eval $(call layout_stage,4_grid,grid,$(PNR)/3_pins.odb))
$(eval $(call layout_stage,5_global,global,$(PNR)/4_grid.odb constraints/func.sdc $(wildcard flow/scan_*.tcl)))
$(eval $(call layout_stage,6_place,detail,$(PNR)/5_global.odb constraints/func.sdc))
$(eval $(call layout_stage,7_cts,cts,$(PNR)/6_place.odb $(SDC_FILES) flow/hold.tcl))
$(eval $(call layout_stage,8_route,route,$(PNR)/7_cts.odb $(SDC_FILES) flow/hold.tcl))
$(eval $(call layout_stage,9_eco,eco,$(PNR)/8_route.odb $(SDC_FILES) flow/hold.tcl $(FLOW_ECO_ENTRIES)))
$(eval $(call layout_stage,10_final,finish,$(PNR)/9_eco.odb $(SDC_FILES)))

# The build's outline, frozen once from its routed layout made with the whole flow
freeze-outline: $(PNR)/10_final.odb
	@test ! -e $(OUTLINE) || { echo "$(OUTLINE) is frozen already"; exit 1; }
	python3 scripts/freeze_outline.py --def $(PNR)/10_final.def --commit $$(git rev-parse --short HEAD) --out $(OUTLINE)

# MODE CHECKS
# Each mode's constraints on a placed database, in a session of their own: every endpoint
# constrained, every name matched, and the slack by mode.
# $(call mode_check,DATABASE,MODE)
define mode_check
$(STAMPS)/$(1)_$(2): $(PNR)/$(1).odb constraints/$(2).sdc flow/kit.tcl flow/modes.tcl $(LAYOUT_TOOL_FILES) FORCE
	$$(stamp)

$(PNR)/$(1)_$(2).done: $(STAMPS)/$(1)_$(2)
	$$(call logged,FLOW_STAGE=$(1) FLOW_MODE=$(2) $(LAYOUT) flow/modes.tcl,$(PNR)/$(1)_$(2).log)
	touch $$@
endef

$(foreach mode,$(MODES),$(eval $(call mode_check,5_global,$(mode))))
$(foreach mode,$(MODES),$(eval $(call mode_check,6_place,$(mode))))

floorplan: $(PNR)/4_grid.odb

ci-flow: $(foreach mode,$(MODES),$(PNR)/5_global_$(mode).done)

cts: $(PNR)/7_cts.odb

route: $(PNR)/8_route.odb

eco: $(PNR)/9_eco.odb

final: $(PNR)/10_final.odb

# GDS
# KLayout streams the final DEF with the kit's cell and SRAM layouts.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_NAMES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACRO_NAMES),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef) $(KIT_DIR)/sg13g2_sram/lef/$(macro).lef))
GDS_CELLS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACRO_NAMES),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)

$(PNR)/10_final.gds: $(PNR)/10_final.odb flow/gds.py
	$(call logged,klayout -zz -rd design=sdvmux -rd def_file=$(PNR)/10_final.def -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	  -rd out_file=$@ -r flow/gds.py,$(PNR)/10_final_gds.log)

gds: $(PNR)/10_final.gds

# HAND-OFF VIEWS
# Each corner's timing view is written in a session with that corner alone loaded. The views carry
# the build's name (VIEW): sdvmux's are sdvmux.*, the derivative's sdvmux32.* with its cell, macro,
# module and design named sdvmux32 (scripts/rename_view.py).
VIEWS := $(BUILD)/views
CORNERS := slow typ fast
RENAME_VIEW = python3 scripts/rename_view.py --name $(VIEW)

$(VIEWS)/$(VIEW)_%.lib: $(PNR)/10_final.odb flow/views.tcl flow/kit.tcl constraints/func.sdc $(LAYOUT_TOOL_FILES)
	@mkdir -p $(VIEWS)
	$(call logged,FLOW_CORNER=$* FLOW_VIEWS=$(VIEWS) FLOW_VIEW_NAME=$(VIEW) $(LAYOUT) flow/views.tcl,$(VIEWS)/$(VIEW)_$*.log)

# The router's abstract writer stops with an internal error on this block, so OpenROAD writes the
# abstract from the final DEF.
$(VIEWS)/$(VIEW).lef: $(PNR)/10_final.odb flow/abstract.tcl flow/kit.tcl scripts/rename_view.py
	@mkdir -p $(VIEWS)
	$(call logged,FLOW_VIEWS=$(VIEWS) openroad -exit -no_init flow/abstract.tcl,$(VIEWS)/$(VIEW)_lef.log)
	$(RENAME_VIEW) --kind lef $(VIEWS)/layout.lef $@

$(VIEWS)/$(VIEW).gds: $(PNR)/10_final.gds scripts/rename_view.py
	@mkdir -p $(VIEWS)
	$(RENAME_VIEW) --kind gds $< $@

$(VIEWS)/$(VIEW).v: $(PNR)/10_final.odb scripts/rename_view.py
	@mkdir -p $(VIEWS)
	$(RENAME_VIEW) --kind verilog $(PNR)/10_final.v $@

$(VIEWS)/$(VIEW)_%.spef: $(PNR)/10_final.odb scripts/rename_view.py
	@mkdir -p $(VIEWS)
	$(RENAME_VIEW) --kind spef $(PNR)/10_final_$*.spef $@

$(VIEWS)/$(VIEW)_%.sdc: $(PNR)/10_final.odb scripts/rename_view.py
	@mkdir -p $(VIEWS)
	$(RENAME_VIEW) --kind sdc $(PNR)/10_final_$*.sdc $@

views: $(foreach corner,$(CORNERS),$(VIEWS)/$(VIEW)_$(corner).lib) $(VIEWS)/$(VIEW).lef

$(VIEWS)/scan_chains.json: $(PNR)/10_final.odb
	@mkdir -p $(VIEWS)
	cp $(PNR)/scan_chains.json $@

handoff: views $(VIEWS)/$(VIEW).gds $(VIEWS)/$(VIEW).v $(VIEWS)/$(VIEW)_nom.spef \
  $(foreach mode,$(MODES),$(VIEWS)/$(VIEW)_$(mode).sdc) $(VIEWS)/scan_chains.json

# The views held to the routed layout: pins, obstructions and supply taps, arcs against the port
# budgets, instances and nets
handoff-check: handoff
	python3 scripts/check_views.py --views $(VIEWS) --name $(VIEW) --def $(PNR)/10_final.def --config $(SIGNOFF_CONFIG) --spef-corners nom

place: $(PNR)/6_place.odb $(foreach mode,$(MODES),$(PNR)/6_place_$(mode).done)
	@cat $(PNR)/6_place_wns.rpt $(PNR)/6_place_tns.rpt

# A picture of the placed layout, drawn by OpenROAD from the DEF
picture: $(PNR)/6_place.odb
	$(call logged,QT_QPA_PLATFORM=offscreen FLOW_STAGE=6_place openroad -exit -no_init flow/picture.tcl,$(PNR)/6_place_picture.log)

# The routed layout for the README, small enough to commit
layout-picture: $(PNR)/10_final.odb
	$(call logged,QT_QPA_PLATFORM=offscreen FLOW_STAGE=10_final openroad -exit -no_init flow/picture.tcl,$(PNR)/10_final_picture.log)
	@mkdir -p $(IR_IMAGES)
	convert $(PNR)/10_final.png -colors 32 $(IR_IMAGES)/layout.png

# Worst data slew of the routed layout, slow corner, functional mode
data-slew: $(PNR)/10_final.odb
	$(call logged,FLOW_CORNER=slow $(LAYOUT) scripts/worst_data_slew.tcl,$(PNR)/10_final_data_slew.log)
	@grep 'worst data slew' $(PNR)/10_final_data_slew.log

# Clock arrival of every register by stagger group on the routed layout
group-latency: $(PNR)/10_final.odb
	$(call logged,$(LAYOUT) flow/group_latency.tcl,$(PNR)/10_final_groups.log)
	@cat $(PNR)/10_final_groups.rpt

# EQUIVALENCE
# The last netlist of the layout against the RTL, with scan_en held low.
# $(call equivalence,DATABASE)
define equivalence
$(STAMPS)/equiv_$(1): $(PNR)/$(1).odb $(SYNTH)/sdvmux.v $(DESIGN_JSON) $(RTL) $(EQUIV_TOOL_FILES) FORCE
	$$(stamp)

$(BUILD)/equiv/$(1)/passed: $(STAMPS)/equiv_$(1)
	rm -rf $(BUILD)/equiv/$(1)
	mkdir -p $(BUILD)/equiv/$(1)
	$$(call logged,EQUIV_STAGES=$(SYNTH)/stages EQUIV_DEFINES="$(DEFINES)" $(EQUIVALENCE) $(PNR)/$(1).v $(BUILD)/equiv/$(1) $(THREADS) $(RTL),$(BUILD)/equiv/$(1).log)
	touch $$@
endef

$(eval $(call equivalence,5_global))
$(eval $(call equivalence,6_place))

equiv: $(BUILD)/equiv/6_place/passed

equiv-ci: $(BUILD)/equiv/5_global/passed

# SIGN-OFF
# The placed netlist against release 1.0's RTL (commit 143c47d, read from the repository's
# history), for an RTL change made after that release: with the proof of the same netlist against
# the present RTL (equiv), it shows that the ports behave as in release 1.0.
RELEASE_RTL_COMMIT := 143c47d
RELEASE_RTL := $(BUILD)/release_rtl

equiv-release: $(PNR)/6_place.odb
	rm -rf $(RELEASE_RTL) $(BUILD)/equiv/release
	mkdir -p $(RELEASE_RTL)/rtl $(BUILD)/equiv/release
	for file in $(RTL); do git show $(RELEASE_RTL_COMMIT):$$file > $(RELEASE_RTL)/$$file || exit 1; done
	$(call logged,EQUIV_STAGES=$(SYNTH)/stages EQUIV_DEFINES="$(DEFINES)" $(EQUIVALENCE) $(PNR)/6_place.v $(BUILD)/equiv/release $(THREADS) $(addprefix $(RELEASE_RTL)/,$(RTL)),$(BUILD)/equiv/release.log)

# FAULT CASES
# Every patch in tests/cases/equiv/NAME/ is a deliberate bug, applied to a copy of the RTL under the
# build folder: release_*.patch to release 1.0's RTL, the others to the present RTL. The placed
# netlist is proved against each copy with the job of equiv, and the target passes only when every
# proof ends in a difference that names where the designs part. A proof that runs out of its
# budget fails the target, since it names no difference.
EQUIV_FAULT_CASES := $(sort $(wildcard tests/cases/equiv/$(DESIGN)/*.patch))
EQUIV_FAULT_BUILD := $(BUILD)/equiv_faults

equiv-faults: $(PNR)/6_place.odb
	@test -n "$(EQUIV_FAULT_CASES)" || { echo "tests/cases/equiv/$(DESIGN) holds no fault case"; exit 1; }
	rm -rf $(EQUIV_FAULT_BUILD)
	@failed=0; for case in $(EQUIV_FAULT_CASES); do \
	  name=$$(basename $$case .patch); copy=$(EQUIV_FAULT_BUILD)/$$name; \
	  mkdir -p $$copy/rtl; \
	  for file in $(RTL); do \
	    if [ "$${name#release_}" != "$$name" ]; then git show $(RELEASE_RTL_COMMIT):$$file > $$copy/$$file || exit 1; \
	    else cp $$file $$copy/$$file || exit 1; fi; \
	  done; \
	  patch --quiet --batch --no-backup-if-mismatch -p1 -d $$copy < $$case || { echo "$$name: the patch does not apply"; exit 1; }; \
	  result=$$(EQUIV_STAGES=$(SYNTH)/stages EQUIV_DEFINES="$(DEFINES)" $(EQUIVALENCE_FAULT) $(PNR)/6_place.v $$copy/proof $(THREADS) \
	    $(addprefix $$copy/,$(RTL))) || { failed=$$((failed + 1)); result="$$result (see $$copy/proof.log)"; }; \
	  echo "$$name: $$result" | tee -a $(EQUIV_FAULT_BUILD)/results.txt; \
	done; [ $$failed -eq 0 ]

early: $(PNR)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PNR)/6_place.def --out $(BUILD)/signoff/early

early-ci: $(PNR)/5_global.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PNR)/5_global.def --out $(BUILD)/signoff/early-ci

# The bench on the RTL, with coverage and the mutants, which repeat the runs many times
BENCH_THREADS := 8

BENCH_CHECKS := lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(BENCH_THREADS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

# The whole sign-off on the routed layout, then the project's own checks of what it does not
# measure. Every check runs, and the target fails at the end if any of them failed.
# SIGNOFF_ARGS adds options to the whole run: a release is 'make signoff SIGNOFF_ARGS="--release
# --record"', which applies the release bars and writes the run's figures to runs/signoff.csv.
# SIGNOFF_JOBS sets the sign-off's cores only, so the layout stages keep their pinned thread counts.
OUTLINE_FROZEN := $(wildcard $(OUTLINE))
# A target that misses stands in signoff/pending as targets.NAME, and the check must then fail on
# exactly those, so a miss that is mended has to leave the list.
# Our own rows are keyed by the build, as NAME.targets.CHECK, and each build takes only its own.
TARGET_MISSES := $(shell awk -v key='$(DESIGN).targets.' 'index($$1, key) == 1 {print substr($$1, length(key) + 1)}' signoff/pending 2>/dev/null)
SIGNOFF_JOBS := $(THREADS)
SIGNOFF_ARGS :=
SIGNOFF_CHECKS := \
  "signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full" \
  "python3 scripts/check_targets.py --def $(PNR)/10_final.def --chains $(PNR)/scan_chains.json \
    --settings flow/kit.tcl --settings flow/floorplan.tcl --settings flow/route.tcl $(if $(OUTLINE_FROZEN),--frozen) \
    $(if $(TARGET_MISSES),--expect-fail $(BUILD)/target_misses.txt)" \
  "python3 scripts/scan_shift_sim.py --netlist $(PNR)/10_final.v --chains $(PNR)/scan_chains.json --work $(BUILD)/scan_sim" \
  "python3 scripts/check_hold_buffers.py --def $(PNR)/10_final.def" \
  "python3 scripts/check_reset_crossings.py --netlist $(PNR)/10_final.v --clock core_clk --clock ring_clk" \
  "python3 scripts/check_views.py --views $(VIEWS) --name $(VIEW) --def $(PNR)/10_final.def --config $(SIGNOFF_CONFIG) --spef-corners nom" \
  "python3 scripts/scan_table.py --chains $(PNR)/scan_chains.json --table $(CHAIN_TABLE) --check" \
  "scripts/reset_xsim --design $(DESIGN_JSON) --work $(BUILD)/reset_xsim" \
  "scripts/ir_map --def $(PNR)/10_final.def --mode func --signoff-ir $(BUILD)/signoff/full/ir --taps $(PNR)/supply_taps.txt --out $(BUILD)/ir/func --images $(IR_IMAGES)" \
  "python3 scripts/scan_shift_sim.py --netlist $(PNR)/10_final.v --chains $(PNR)/scan_chains.json --pattern-bits 160 \
    --work $(BUILD)/ir_activity/shift_sim --vcd $(BUILD)/ir_activity/shift.vcd && \
    python3 scripts/vcd_window.py $(BUILD)/ir_activity/shift.vcd $(BUILD)/ir_activity/shift_window.vcd --from-ns 100 --to-ns 8000 && \
    scripts/ir_map --def $(PNR)/10_final.def --mode shift --spef $(PNR)/10_final_nom.spef --taps $(PNR)/supply_taps.txt \
      --out $(BUILD)/ir/shift --images $(IR_IMAGES) --activity $(BUILD)/ir_activity/shift_window.vcd --scope scan_shift_bench/dut"

# Our own solve of the functional mode, as a cross-check of the sign-off's maps
ir-crosscheck: $(PNR)/10_final.gds
	scripts/workload_activity --design $(DESIGN_JSON) --netlist $(PNR)/10_final.v --out $(BUILD)/ir_activity/func.vcd \
	  --work $(BUILD)/ir_activity/workload --threads $(THREADS)
	scripts/ir_map --def $(PNR)/10_final.def --spef $(PNR)/10_final_nom.spef --mode func --taps $(PNR)/supply_taps.txt \
	  --out $(BUILD)/ir/func_own \
	  --activity $(BUILD)/ir_activity/func.vcd --scope workload_replay/dut --images $(BUILD)/ir/func_own

signoff: handoff $(PNR)/10_final.gds
	@printf '%s\n' $(TARGET_MISSES) | tr _ ' ' > $(BUILD)/target_misses.txt
	@failed=0; for check in $(SIGNOFF_CHECKS); do \
	  echo "=== $$check"; start=$$(date +%s); \
	  if sh -c "$$check"; then echo "=== passed in $$(( $$(date +%s) - start )) s"; \
	  else echo "=== FAILED in $$(( $$(date +%s) - start )) s"; failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]

# FLOORPLAN AND SCAN TARGETS
# The placed layout is checked without the utilization ceiling, which holds the routed one.
PLACED_TARGET_MISSES := $(filter-out utilization,$(TARGET_MISSES))

targets: $(PNR)/5_global.odb
	@mkdir -p $(BUILD)
	@printf '%s\n' $(PLACED_TARGET_MISSES) | tr _ ' ' > $(BUILD)/placed_target_misses.txt
	python3 scripts/check_targets.py --def $(PNR)/5_global.def --chains $(PNR)/scan_chains.json \
	  --settings flow/kit.tcl --settings flow/floorplan.tcl --settings flow/detail.tcl \
	  $(if $(PLACED_TARGET_MISSES),--expect-fail $(BUILD)/placed_target_misses.txt)

# MODELS
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
model:
	@echo "model/murphi/model.mk is missing, so no model was checked"
	@exit 1
endif

# CONTINUOUS INTEGRATION
# Each build's bench, flow to global placement, equivalence, early checks and floorplan targets.
# The RTL is the same, so the mutant draw runs for sdvmux32 alone (.ci/run).
ci: bench ci-flow equiv-ci early-ci targets
