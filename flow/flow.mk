# rpm_slice flow through placement

SLICE_BUILD ?= build/rpm_slice
SLICE_FLOW = flow/slice
SLICE_ORFS = $(SLICE_BUILD)/orfs
SLICE_RTL_ROOT ?= rtl
SLICE_SDC ?= flow/sdc/rpm_slice.func.sdc
SLICE_RTL = $(SLICE_RTL_ROOT)/common/rpm_pkg.sv \
  $(filter-out %/rpm_pkg.sv,$(sort $(wildcard $(SLICE_RTL_ROOT)/common/*.sv))) \
  $(sort $(wildcard $(SLICE_RTL_ROOT)/slice/*.sv))

# The thread count is pinned, because placement and routing repeat exactly
# only at a fixed count. Eight, since the slice's route is the first step
# of a full build and the top waits for its views.
SLICE_THREADS = 8
OPENROAD_STAGE = openroad -exit -no_init -threads $(SLICE_THREADS)
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DONT_USE_CELLS='$(ORFS_DONT_USE_CELLS)'

# Environment of the own stages
SLICE_STAGE_ENV = SLICE_BUILD=$(SLICE_BUILD) SLICE_FLOW=$(SLICE_FLOW) QT_QPA_PLATFORM=offscreen \
  SLICE_SDC=$(SLICE_SDC) ASAP7_DIR=$(ASAP7_DIR) \
  SLICE_SS_LIBS='$(STDCELL_SS_LIBS) $(SLICE_SRAM_LIBS)' \
  SLICE_FF_LIBS='$(STDCELL_FF_LIBS) $(SLICE_SRAM_LIBS)' \
  SLICE_TT_LIBS='$(STDCELL_TT_LIBS) $(SLICE_SRAM_LIBS)' \
  DONT_USE_CELLS='$(ORFS_DONT_USE_CELLS)'

# Write a stage's input hash, and touch it only when the hash changes, so
# that a stage reruns on new content and never on a new date alone. Of the
# settings file, only the lines that the stage's scripts read are hashed.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE $(SLICE_FLOW)/settings.tcl,$^); echo '$(1)'; \
	  for name in $$(grep -ohE '\$${?(::)?[a-z_][a-z0-9_]*' $(2) /dev/null | sed 's/^\$${\?\(::\)\?//' | sort -u); do \
	    grep -E "^set $$name " $(SLICE_FLOW)/settings.tcl || true; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one own stage with its log
define run_stage
	@mkdir -p $(SLICE_BUILD)/logs
	@echo "== $(1)"
	@set -o pipefail; $(SLICE_STAGE_ENV) $(OPENROAD_STAGE) $(SLICE_FLOW)/$(1).tcl 2>&1 | tee $(SLICE_BUILD)/logs/$(1).log
endef

.PHONY: FORCE
FORCE:

# Synthesis
$(SLICE_BUILD)/1_synth.hash: $(SLICE_RTL) $(SLICE_SDC) $(SLICE_FLOW)/config.mk flow/common/orfs.mk FORCE
	$(call hash_inputs,$(ORFS_DONT_USE_CELLS))

$(SLICE_BUILD)/1_synth.odb: $(SLICE_BUILD)/1_synth.hash
	rm -rf $(SLICE_ORFS)
	$(ORFS_MAKE) DESIGN_CONFIG=$(abspath $(SLICE_FLOW)/config.mk) WORK_HOME=$(abspath $(SLICE_ORFS)) \
	  RTL_ROOT=$(abspath $(SLICE_RTL_ROOT)) SLICE_SDC=$(abspath $(SLICE_SDC)) synth
	cp $(SLICE_ORFS)/results/asap7/rpm_slice/base/1_synth.odb $@.new
	mv $@.new $@
	$(call run_stage,1_synth_report)

.PHONY: synth-slice
synth-slice: $(SLICE_BUILD)/1_synth.odb

# Synthesis at each allowed descriptor depth, on copies of the RTL
SLICE_DEPTHS = 8 16 32

$(SLICE_BUILD)/depth_%/1_synth.odb: $(SLICE_RTL) $(SLICE_SDC) $(SLICE_FLOW)/config.mk flow/common/orfs.mk
	rm -rf $(@D)
	mkdir -p $(@D)/logs
	cp -r $(SLICE_RTL_ROOT) $(@D)/rtl
	sed -i 's/localparam int DESC_DEPTH = [0-9]*;/localparam int DESC_DEPTH = $*;/' $(@D)/rtl/common/rpm_pkg.sv
	grep -q 'localparam int DESC_DEPTH = $*;' $(@D)/rtl/common/rpm_pkg.sv
	$(ORFS_MAKE) DESIGN_CONFIG=$(abspath $(SLICE_FLOW)/config.mk) WORK_HOME=$(abspath $(@D)/orfs) \
	  RTL_ROOT=$(abspath $(@D)/rtl) SLICE_SDC=$(abspath $(SLICE_SDC)) synth > $(@D)/logs/synth.log 2>&1
	cp $(@D)/orfs/results/asap7/rpm_slice/base/1_synth.odb $@
	@set -o pipefail; $(SLICE_STAGE_ENV) SLICE_BUILD=$(@D) $(OPENROAD_STAGE) $(SLICE_FLOW)/1_synth_report.tcl \
	  2>&1 | grep -v '^\[INFO' > $(@D)/logs/1_synth_report.log

.PHONY: depth-sweep-slice
depth-sweep-slice: $(foreach depth,$(SLICE_DEPTHS),$(SLICE_BUILD)/depth_$(depth)/1_synth.odb)
	@for depth in $(SLICE_DEPTHS); do \
	  echo "== DESC_DEPTH $$depth"; grep -E '^(cells|flops|SLVT|std-cell)' $(SLICE_BUILD)/depth_$$depth/logs/1_synth_report.log; \
	done

# Own stages, each from the database before it
SLICE_STAGES = 2_1_floorplan 2_2_macros 2_3_pins 2_4_pdn 2_5_scan 3_1_gpl 3_2_spares 3_3_dpl 3_4_stitch

define slice_stage
$(SLICE_BUILD)/$(1).hash: $(SLICE_BUILD)/$(2).odb $(SLICE_FLOW)/$(1).tcl $(SLICE_FLOW)/settings.tcl $(3) FORCE
	$$(call hash_inputs,$(ORFS_DONT_USE_CELLS),$(SLICE_FLOW)/$(1).tcl $(3))

$(SLICE_BUILD)/$(1).odb: $(SLICE_BUILD)/$(1).hash
	$$(call run_stage,$(1))
endef

$(eval $(call slice_stage,2_1_floorplan,1_synth))
$(eval $(call slice_stage,2_2_macros,2_1_floorplan))
$(eval $(call slice_stage,2_3_pins,2_2_macros))
$(eval $(call slice_stage,2_4_pdn,2_3_pins))
$(eval $(call slice_stage,2_5_scan,2_4_pdn))
$(eval $(call slice_stage,3_1_gpl,2_5_scan,$(SLICE_FLOW)/timing.tcl $(SLICE_SDC)))
$(eval $(call slice_stage,3_2_spares,3_1_gpl,$(SLICE_FLOW)/clocks.tcl))
$(eval $(call slice_stage,3_3_dpl,3_2_spares))
$(eval $(call slice_stage,3_4_stitch,3_3_dpl,$(SLICE_FLOW)/clocks.tcl))

.PHONY: floorplan-slice place-slice
floorplan-slice: $(SLICE_BUILD)/2_5_scan.odb
place-slice: $(SLICE_BUILD)/3_4_stitch.odb

# Placed timing and the flow's own checks
$(SLICE_BUILD)/3_5_report.hash: $(SLICE_BUILD)/3_4_stitch.odb $(SLICE_FLOW)/3_5_report.tcl $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/timing.tcl $(SLICE_SDC) FORCE
	$(call hash_inputs,$(ORFS_DONT_USE_CELLS),$(SLICE_FLOW)/3_5_report.tcl $(SLICE_FLOW)/timing.tcl)

$(SLICE_BUILD)/3_5_report.log: $(SLICE_BUILD)/3_5_report.hash
	$(call run_stage,3_5_report)
	@if grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects|matches no)' $(SLICE_BUILD)/logs/3_5_report.log; then \
	  echo "FAIL: a constraint matches nothing"; exit 1; fi
	cp $(SLICE_BUILD)/logs/3_5_report.log $@

.PHONY: report-slice ci-flow-slice check-floorplan
report-slice: $(SLICE_BUILD)/3_5_report.log

# Hold the placed slice to the floorplan and scan targets, and show that
# the check fails on a copy with one macro turned
$(SLICE_BUILD)/tests/turned_macro.odb: $(SLICE_BUILD)/3_4_stitch.odb $(SLICE_FLOW)/turn_macro.tcl
	$(call run_stage,turn_macro)

check-floorplan: $(SLICE_BUILD)/3_4_stitch.odb $(SLICE_BUILD)/tests/turned_macro.odb
	python3 scripts/check_floorplan.py --stage placement $(SLICE_BUILD)/3_4_stitch.odb
	@echo "== floorplan check on a turned macro, which must fail"
	@if python3 scripts/check_floorplan.py --stage placement $(SLICE_BUILD)/tests/turned_macro.odb \
	  > $(SLICE_BUILD)/logs/turned_macro_check.log 2>&1; then \
	  echo "FAIL: the check passed a turned macro"; exit 1; fi
	@grep "FAIL macro orientation" $(SLICE_BUILD)/logs/turned_macro_check.log
	@echo "== floorplan check with no flop excused from scan, which must fail"
	@mkdir -p $(SLICE_BUILD)/tests
	sed 's/^set async_reset_flop_patterns .*/set async_reset_flop_patterns {none}/' $(SLICE_FLOW)/settings.tcl \
	  > $(SLICE_BUILD)/tests/settings_no_async.tcl
	@if python3 scripts/check_floorplan.py --stage placement --settings $(SLICE_BUILD)/tests/settings_no_async.tcl \
	  $(SLICE_BUILD)/3_4_stitch.odb > $(SLICE_BUILD)/logs/no_async_check.log 2>&1; then \
	  echo "FAIL: the check passed flops without scan"; exit 1; fi
	@grep "FAIL scan chains: .*flops without scan" $(SLICE_BUILD)/logs/no_async_check.log

ci-flow-slice: $(SLICE_BUILD)/3_5_report.log check-floorplan

# Clock trees, repair and routing, each from the database before it
SLICE_TIMING = $(SLICE_FLOW)/timing.tcl $(SLICE_FLOW)/corners.tcl $(SLICE_FLOW)/reports.tcl $(SLICE_SDC)
$(eval $(call slice_stage,4_1_cts,3_4_stitch,$(SLICE_TIMING) $(SLICE_FLOW)/clocks.tcl flow/common/scan_order.tcl))
$(eval $(call slice_stage,4_2_repair,4_1_cts,$(SLICE_TIMING) flow/common/hold_report.tcl))
$(eval $(call slice_stage,5_1_grt,4_2_repair,$(SLICE_TIMING) flow/common/hold_report.tcl))
$(eval $(call slice_stage,5_2_route,5_1_grt))
$(eval $(call slice_stage,5_3_eco,5_2_route,$(SLICE_TIMING) $(SLICE_FLOW)/5_3_apply.tcl))
$(eval $(call slice_stage,6_final,5_3_eco,$(SLICE_TIMING)))

$(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.v $(SLICE_BUILD)/6_final.spef: $(SLICE_BUILD)/6_final.odb

# Congestion map of the global route. The heat map is filled only in a GUI
# session, which stays open on an error, hence the time limit.
$(SLICE_BUILD)/reports/congestion.csv: $(SLICE_BUILD)/5_1_grt.odb $(SLICE_FLOW)/5_1_congestion.tcl
	@mkdir -p $(@D) $(SLICE_BUILD)/logs
	@echo "== 5_1_congestion"
	@set -o pipefail; $(SLICE_STAGE_ENV) SLICE_HEATMAP=$@.new timeout 1200 \
	  openroad -gui -no_init -threads $(SLICE_THREADS) $(SLICE_FLOW)/5_1_congestion.tcl 2>&1 \
	  | tee $(SLICE_BUILD)/logs/5_1_congestion.log
	mv $@.new $@

runs/img/rpm_slice_congestion.png: $(SLICE_BUILD)/reports/congestion.csv $(SLICE_FLOW)/congestion_map.py
	@mkdir -p $(@D)
	python3 $(SLICE_FLOW)/congestion_map.py $< $@

# Final timing with extracted parasitics
$(SLICE_BUILD)/6_report.log: $(SLICE_BUILD)/6_final.odb $(SLICE_FLOW)/6_report.tcl $(SLICE_TIMING)
	$(call run_stage,6_report)
	cp $(SLICE_BUILD)/logs/6_report.log $@

# Stream the GDS with KLayout and the platform's layer map. The layer map
# finds its LEF files relative to the DEF, so the technology file is
# written beside it.
SLICE_GDS_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(STDCELL_LEFS) $(SLICE_SRAM_LEFS)
STDCELL_GDS = $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(SLICE_GDS_LEFS) --reference-dir $(SLICE_BUILD)

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/klayout.lyt
	@echo "== 6_gds"
	@set -o pipefail; GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=rpm_slice \
	  -rd in_def=$(SLICE_BUILD)/6_final.def -rd in_files="$(STDCELL_GDS)" -rd seal_file= \
	  -rd out_file=$(SLICE_BUILD)/6_final.new.gds -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE_BUILD)/logs/6_gds.log
	@if grep -iE 'warning.*via|not found|unknown' $(SLICE_BUILD)/logs/6_gds.log; then \
	  echo "FAIL: the stream lost shapes"; exit 1; fi
	mv $(SLICE_BUILD)/6_final.new.gds $@

# Hold the final slice to the floorplan and scan targets, and show that the
# check fails on settings that plan 70% and on a broken chain
$(SLICE_BUILD)/6_floorplan.log: $(SLICE_BUILD)/6_final.odb scripts/check_floorplan.py $(SLICE_FLOW)/settings.tcl \
  $(SLICE_FLOW)/break_chain.tcl
	@mkdir -p $(SLICE_BUILD)/tests
	set -o pipefail; python3 scripts/check_floorplan.py --stage final $(SLICE_BUILD)/6_final.odb | tee $@.new
	@echo "== floorplan check against a 70% plan, which must fail"
	sed 's/^set target_utilization .*/set target_utilization 0.70/' $(SLICE_FLOW)/settings.tcl > $(SLICE_BUILD)/tests/settings_70.tcl
	@if python3 scripts/check_floorplan.py --stage final --settings $(SLICE_BUILD)/tests/settings_70.tcl \
	  $(SLICE_BUILD)/6_final.odb > $(SLICE_BUILD)/logs/utilization_70_check.log 2>&1; then \
	  echo "FAIL: the check passed a 70% plan"; exit 1; fi
	@grep "FAIL utilization" $(SLICE_BUILD)/logs/utilization_70_check.log
	@echo "== floorplan check on a broken scan chain, which must fail"
	$(call run_stage,break_chain)
	@if python3 scripts/check_floorplan.py --stage final $(SLICE_BUILD)/tests/broken_chain.odb \
	  > $(SLICE_BUILD)/logs/broken_chain_check.log 2>&1; then \
	  echo "FAIL: the check passed a broken chain"; exit 1; fi
	@grep "FAIL scan chains" $(SLICE_BUILD)/logs/broken_chain_check.log
	mv $@.new $@

.PHONY: route-slice
route-slice: $(SLICE_BUILD)/6_final.gds $(SLICE_BUILD)/6_report.log $(SLICE_BUILD)/6_floorplan.log \
  runs/img/rpm_slice_congestion.png

# Views for the top: the abstract, and one timing model per corner, each
# in a session of its own. The models are written from a copy of the SDC
# without a driving cell on the clock ports, which write_timing_model
# would count into every arc.
# Each follows its inputs' content (content_stamp), not their dates.
$(SLICE_BUILD)/abstract.hash: $(SLICE_BUILD)/6_final.odb $(SLICE_FLOW)/6_abstract.tcl FORCE
	$(call content_stamp)

$(SLICE_BUILD)/rpm_slice.lef: $(SLICE_BUILD)/abstract.hash
	$(call run_stage,6_abstract)

$(SLICE_BUILD)/views.sdc: $(SLICE_SDC)
	sed 's/^set_driving_cell \(.*\) \[all_inputs\]$$/set_driving_cell \1 [all_inputs -no_clocks]/' $< > $@.new
	grep -q '^set_driving_cell .* \[all_inputs -no_clocks\]$$' $@.new
	mv $@.new $@

$(foreach corner,SS TT FF,$(SLICE_BUILD)/model_$(corner).hash): $(SLICE_BUILD)/model_%.hash: \
  $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.spef $(SLICE_BUILD)/views.sdc \
  $(SLICE_FLOW)/6_timing_model.tcl flow/common/model_derate.tcl $(SLICE_FLOW)/settings.tcl FORCE
	$(call content_stamp)

$(SLICE_BUILD)/rpm_slice_%.lib: $(SLICE_BUILD)/model_%.hash
	@echo "== 6_timing_model $*"
	@set -o pipefail; $(SLICE_STAGE_ENV) SLICE_CORNER=$* SLICE_CORNER_LIBS='$(STDCELL_$*_LIBS) $(SLICE_SRAM_LIBS)' \
	  SLICE_VIEWS_SDC=$(SLICE_BUILD)/views.sdc $(OPENROAD_STAGE) $(SLICE_FLOW)/6_timing_model.tcl \
	  2>&1 | tee $(SLICE_BUILD)/logs/6_timing_model_$*.log

# The derate step of the models on a model with one wrong figure, which
# must stop it
.PHONY: model-derate-negative
model-derate-negative: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.spef $(SLICE_BUILD)/views.sdc
	@echo "== derate step on a wrong model, which must stop"
	@set -o pipefail; $(SLICE_STAGE_ENV) SLICE_CORNER_LIBS='$(STDCELL_FF_LIBS) $(SLICE_SRAM_LIBS)' \
	  SLICE_VIEWS_SDC=$(SLICE_BUILD)/views.sdc NEGATIVE_OUT=$(SLICE_BUILD)/tests/model_derate \
	  $(OPENROAD_STAGE) $(SLICE_FLOW)/model_derate_negative.tcl 2>&1 | grep -v '^\[WARNING' \
	  | tee $(SLICE_BUILD)/logs/model_derate_negative.log
	@grep -q "stopped as it must" $(SLICE_BUILD)/logs/model_derate_negative.log

.PHONY: views-slice
views-slice: $(SLICE_BUILD)/rpm_slice.lef $(foreach corner,SS TT FF,$(SLICE_BUILD)/rpm_slice_$(corner).lib)

# Layout pictures of the placed and the routed slice
define slice_image
runs/img/rpm_slice_$(1).png: $(SLICE_BUILD)/$(2).odb $(SLICE_FLOW)/image.tcl
	@mkdir -p $$(@D)
	@echo "== image of $(2).odb"
	@$(SLICE_STAGE_ENV) SLICE_IMAGE_DB=$$< SLICE_IMAGE=$$@ $$(OPENROAD_STAGE) $(SLICE_FLOW)/image.tcl
endef
$(eval $(call slice_image,placed,3_4_stitch))
$(eval $(call slice_image,routed,6_final))

.PHONY: images-slice
images-slice: runs/img/rpm_slice_placed.png runs/img/rpm_slice_routed.png runs/img/rpm_slice_congestion.png
