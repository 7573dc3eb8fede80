# Hand-off views and the full sign-off of both levels

HANDOFF ?= build/handoff

# Views of the top: the abstract, and one timing model per corner, each in
# a session of its own and from an SDC without a driving cell on the clocks
# Each follows its inputs' content (content_stamp), not their dates.
$(TOP_BUILD)/abstract.hash: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/6_abstract.tcl FORCE
	$(call content_stamp)

$(TOP_BUILD)/rpm_top.lef: $(TOP_BUILD)/abstract.hash
	$(call top_stage_run,6_abstract)

$(TOP_BUILD)/views.sdc: $(TOP_SDC)
	sed 's/^set_driving_cell \(.*\) \[all_inputs\]$$/set_driving_cell \1 [all_inputs -no_clocks]/' $< > $@.new
	grep -q '^set_driving_cell .* \[all_inputs -no_clocks\]$$' $@.new
	mv $@.new $@

$(foreach corner,SS TT FF,$(TOP_BUILD)/model_$(corner).hash): $(TOP_BUILD)/model_%.hash: \
  $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/views.sdc \
  $(TOP_FLOW)/6_timing_model.tcl flow/common/model_derate.tcl $(SLICE_VIEWS)/rpm_slice_%.lib FORCE
	$(call content_stamp)

$(TOP_BUILD)/rpm_top_%.lib: $(TOP_BUILD)/model_%.hash
	@echo "== rpm_top 6_timing_model $*"
	@set -o pipefail; $(TOP_STAGE_ENV) TOP_CORNER=$* TOP_VIEWS_SDC=$(TOP_BUILD)/views.sdc \
	  TOP_CORNER_LIBS='$(STDCELL_$*_LIBS) $(TOP_SRAM_LIBS) $(SLICE_VIEWS)/rpm_slice_$*.lib' \
	  $(TOP_OPENROAD) $(TOP_FLOW)/6_timing_model.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_timing_model_$*.log

.PHONY: views-top handoff handoff-slice handoff-top
views-top: $(TOP_BUILD)/rpm_top.lef $(foreach corner,SS TT FF,$(TOP_BUILD)/rpm_top_$(corner).lib)

# Copy each level's GDS, LEF, Liberty, netlist, SPEF and SDC into one
# folder for each revision: $(HANDOFF)/a0/LEVEL or $(HANDOFF)/b0/LEVEL
define handoff_copy
	@mkdir -p $(HANDOFF)/$(or $(3),a0)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(or $(3),a0)/$(1)/$(1).gds
	cp $(2)/$(1).lef $(HANDOFF)/$(or $(3),a0)/$(1)/$(1).lef
	for corner in SS TT FF; do cp $(2)/$(1)_$$corner.lib $(HANDOFF)/$(or $(3),a0)/$(1)/; done
	cp $(2)/6_final.v $(HANDOFF)/$(or $(3),a0)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(or $(3),a0)/$(1)/$(1).spef
	cp flow/sdc/$(1).func.sdc flow/sdc/$(1).shift.sdc $(HANDOFF)/$(or $(3),a0)/$(1)/
	cd $(HANDOFF)/$(or $(3),a0)/$(1) && sha256sum $(1).* $(1)_*.lib > SHA256SUMS && cat SHA256SUMS
endef

handoff-slice: route-slice views-slice
	$(call handoff_copy,rpm_slice,build/rpm_slice)

handoff-top: route-top views-top
	$(call handoff_copy,rpm_top,$(TOP_BUILD))

# B0 of both levels, routed from A0's final layouts by the held route
.PHONY: handoff-b0-slice handoff-b0-top
handoff-b0-slice: b0-gds-slice b0-views-slice
	$(call handoff_copy,rpm_slice,$(B0_DIR)/rpm_slice,b0)

handoff-b0-top: b0-gds-top b0-views-top
	$(call handoff_copy,rpm_top,$(B0_DIR)/rpm_top,b0)

handoff: handoff-slice handoff-top handoff-b0-slice handoff-b0-top

# Rebuild both levels to GDS, then run sign-off and the project's own
# checks, every one whatever the verdict of the others. Each step's
# verdict goes to the summary, and the target fails if any step failed.
SIGNOFF_SUMMARY = build/signoff_summary.txt
SIGNOFF_STEPS = signoff-run-slice signoff-run-top check-sram-tracks-top check-sram-tracks-negative scan-shift-slice scan-shift-top scan-shift-broken \
  check-targets-slice check-targets-top check-targets-negative flat-timing flat-timing-negative \
  clock-report-slice clock-report-top clock-report-negative fourstate images-slice images-top \
  signoff-run-slice-b0 signoff-run-top-b0 b0-checks b0-xor-negative b0-spares-negative b0-fill-negative \
  b0-clocks-negative b0-directed b0-directed-negative b0-prove b0-grant-loop

# Each level's sign-off reads its GDS, which views-slice alone does not
# write again (run 039's first sign-off read a stale GDS and failed LVS)
.PHONY: signoff signoff-run-slice signoff-run-top
signoff-run-slice: route-slice views-slice
	signoff run signoff/rpm_slice.toml --record -j 8 --out build/signoff/rpm_slice

signoff-run-top: route-top views-top
	signoff run signoff/rpm_top.toml --record -j 8 --out build/signoff/rpm_top

.PHONY: signoff-run-slice-b0 signoff-run-top-b0
signoff-run-slice-b0: b0-slice
	signoff run signoff/rpm_slice_b0.toml --record -j 8 --out build/signoff/rpm_slice_b0

signoff-run-top-b0: b0-top
	signoff run signoff/rpm_top_b0.toml --record -j 8 --out build/signoff/rpm_top_b0

signoff:
	$(MAKE) handoff
	@mkdir -p build/logs
	@: > $(SIGNOFF_SUMMARY)
	@for step in $(SIGNOFF_STEPS); do \
	  echo "== make $$step"; \
	  if $(MAKE) --no-print-directory $$step > build/logs/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  tail -3 build/logs/$$step.log; \
	  printf '%-24s %s\n' $$step $$verdict | tee -a $(SIGNOFF_SUMMARY); \
	done
	@echo "== summary"; cat $(SIGNOFF_SUMMARY)
	@! grep -q ' FAIL$$' $(SIGNOFF_SUMMARY)
