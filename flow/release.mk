# Hand-off views and the full sign-off of both levels

HANDOFF ?= build/handoff

# Views of the top: the abstract, and one timing model per corner, each in
# a session of its own and from an SDC without a driving cell on the clocks
$(TOP_BUILD)/rpm_top.lef: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/6_abstract.tcl
	$(call top_stage_run,6_abstract)

$(TOP_BUILD)/views.sdc: $(TOP_SDC)
	sed 's/^set_driving_cell \(.*\) \[all_inputs\]$$/set_driving_cell \1 [all_inputs -no_clocks]/' $< > $@.new
	grep -q '^set_driving_cell .* \[all_inputs -no_clocks\]$$' $@.new
	mv $@.new $@

$(TOP_BUILD)/rpm_top_%.lib: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/views.sdc \
  $(TOP_FLOW)/6_timing_model.tcl flow/common/model_derate.tcl $(SLICE_VIEWS)/rpm_slice_%.lib
	@echo "== rpm_top 6_timing_model $*"
	@set -o pipefail; $(TOP_STAGE_ENV) TOP_CORNER=$* TOP_VIEWS_SDC=$(TOP_BUILD)/views.sdc \
	  TOP_CORNER_LIBS='$(STDCELL_$*_LIBS) $(TOP_SRAM_LIBS) $(SLICE_VIEWS)/rpm_slice_$*.lib' \
	  $(TOP_OPENROAD) $(TOP_FLOW)/6_timing_model.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_timing_model_$*.log

.PHONY: views-top handoff handoff-slice handoff-top
views-top: $(TOP_BUILD)/rpm_top.lef $(foreach corner,SS TT FF,$(TOP_BUILD)/rpm_top_$(corner).lib)

# Copy each level's GDS, LEF, Liberty, netlist, SPEF and SDC into one folder
define handoff_copy
	@mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	for corner in SS TT FF; do cp $(2)/$(1)_$$corner.lib $(HANDOFF)/$(1)/; done
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp flow/sdc/$(1).func.sdc flow/sdc/$(1).shift.sdc $(HANDOFF)/$(1)/
	cd $(HANDOFF)/$(1) && sha256sum $(1).* $(1)_*.lib > SHA256SUMS && cat SHA256SUMS
endef

handoff-slice: route-slice views-slice
	$(call handoff_copy,rpm_slice,build/rpm_slice)

handoff-top: route-top views-top
	$(call handoff_copy,rpm_top,$(TOP_BUILD))

handoff: handoff-slice handoff-top

# Rebuild both levels to GDS, then run sign-off and the project's own
# checks, every one whatever the verdict of the others. Each step's
# verdict goes to the summary, and the target fails if any step failed.
SIGNOFF_SUMMARY = build/signoff_summary.txt
SIGNOFF_STEPS = signoff-run-slice signoff-run-top check-sram-tracks-top check-sram-tracks-negative scan-shift-slice scan-shift-top scan-shift-broken \
  check-targets-slice check-targets-top check-targets-negative flat-timing flat-timing-negative \
  clock-report-slice clock-report-top clock-report-negative fourstate images-slice images-top

.PHONY: signoff signoff-run-slice signoff-run-top
signoff-run-slice:
	signoff run signoff/rpm_slice.toml --record -j 8 --out build/signoff/rpm_slice

signoff-run-top:
	signoff run signoff/rpm_top.toml --record -j 8 --out build/signoff/rpm_top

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
