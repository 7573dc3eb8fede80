# Target checks of both levels

TARGETS_BUILD ?= build/targets
TARGETS_CHECK = python3 scripts/check_targets.py
TARGETS_SLICE_DB ?= build/rpm_slice/6_final.odb

# Check the top's furthest stage until its final database is written
TARGETS_TOP_DB ?= $(or $(wildcard build/flow_top/6_final.odb),\
  $(lastword $(sort $(filter-out %_failed.odb,$(wildcard build/flow_top/[3-6]_*.odb)))))
TARGETS_TOP_TIMING = --liberty '$(STDCELL_SS_LIBS) $(TOP_SRAM_LIBS) build/rpm_slice/rpm_slice_SS.lib' \
  --rc $(ASAP7_DIR)/setRC.tcl --spef build/flow_top/6_final.spef
TARGETS_TOP_SDC = flow/sdc/rpm_top.func.sdc
TARGETS_BENCH = $(TARGETS_BUILD)/bench_top

.PHONY: check-targets-slice check-targets-top check-targets-negative

check-targets-slice:
	@mkdir -p $(TARGETS_BUILD)
	set -o pipefail; $(TARGETS_CHECK) --level slice $(TARGETS_SLICE_DB) | tee $(TARGETS_BUILD)/rpm_slice.log

# Run the top's bench for the completion-to-grant count. A failing bench
# leaves its logs, which the check then reads.
$(TARGETS_BENCH)/verdict.txt: $(wildcard rtl/*/*.sv tb/*.sv) design.json signoff/rpm_top.toml
	@echo "== bench of rpm_top"
	@mkdir -p $(TARGETS_BUILD)
	signoff run signoff/rpm_top.toml --only bench -j 4 --out $(TARGETS_BENCH) > $(TARGETS_BUILD)/bench_top.log 2>&1; \
	  tail -1 $(TARGETS_BUILD)/bench_top.log > $@

check-targets-top: $(TARGETS_BENCH)/verdict.txt
	@test -n "$(TARGETS_TOP_DB)" || { echo "FAIL run: no placed database of rpm_top"; exit 1; }
	set -o pipefail; $(TARGETS_CHECK) --level top $(TARGETS_TOP_DB) --bench $(TARGETS_BENCH)/bench \
	  $(TARGETS_TOP_TIMING) --sdc $(TARGETS_TOP_SDC) | tee $(TARGETS_BUILD)/rpm_top.log

# Bad inputs: copies of the routed slice and the newest top, each with one fault
TARGETS_NEGATIVE = $(TARGETS_BUILD)/negative
TARGETS_SLICE_FAULTS = utilization slvt spare_share spare_mix spare_distance spare_clock spare_scan layers

$(TARGETS_NEGATIVE)/slice_%.odb: $(TARGETS_SLICE_DB) scripts/check_targets.py
	$(TARGETS_CHECK) --level slice --spoil $* --out $@ $<

$(TARGETS_NEGATIVE)/top_channels.odb: $(TARGETS_TOP_DB) scripts/check_targets.py
	$(TARGETS_CHECK) --level top --spoil channels --out $@ $<

# Shorten the core period to 300 ps, which no grant loop can meet with 250 ps to spare
$(TARGETS_NEGATIVE)/short_period.sdc: $(TARGETS_TOP_SDC)
	@mkdir -p $(@D)
	sed 's/^set core_period 1176$$/set core_period 300/' $< > $@.new
	grep -q '^set core_period 300$$' $@.new
	mv $@.new $@

# Run one check that must fail, and find its FAIL line
define expect_fail
	@echo "== $(1), which must fail"
	@if $(TARGETS_CHECK) $(2) --json $(TARGETS_NEGATIVE)/$(1).json > $(TARGETS_NEGATIVE)/$(1).log 2>&1; then \
	  echo "FAIL: the check passed $(1)"; exit 1; fi
	@grep -E '^FAIL $(3)' $(TARGETS_NEGATIVE)/$(1).log || { echo "FAIL: $(1) failed without its FAIL line"; exit 1; }
endef

check-targets-negative: $(foreach fault,$(TARGETS_SLICE_FAULTS),$(TARGETS_NEGATIVE)/slice_$(fault).odb) \
  $(TARGETS_NEGATIVE)/top_channels.odb $(TARGETS_NEGATIVE)/short_period.sdc
	$(call expect_fail,utilization,--level slice --only utilization $(TARGETS_NEGATIVE)/slice_utilization.odb,utilization: 7[0-9]\.)
	$(call expect_fail,slvt,--level slice --only 'slvt share' $(TARGETS_NEGATIVE)/slice_slvt.odb,slvt share: [4-9][0-9]\.)
	$(call expect_fail,spare_share,--level slice --only 'spare share' $(TARGETS_NEGATIVE)/slice_spare_share.odb,spare share: 0\.)
	$(call expect_fail,spare_mix,--level slice --only 'spare mix' $(TARGETS_NEGATIVE)/slice_spare_mix.odb,spare mix: 0 )
	$(call expect_fail,spare_distance,--level slice --only 'spare distance' $(TARGETS_NEGATIVE)/slice_spare_distance.odb,spare distance: (1[6-9]|[2-9][0-9])\.)
	$(call expect_fail,spare_clock,--level slice --only 'spare clock leaves' $(TARGETS_NEGATIVE)/slice_spare_clock.odb,spare clock leaves: 1 .*on the root net)
	$(call expect_fail,spare_scan,--level slice --only 'spare scan chains' $(TARGETS_NEGATIVE)/slice_spare_scan.odb,spare scan chains: [1-9].*in no whole chain)
	$(call expect_fail,layers,--level slice --only 'routing layers' $(TARGETS_NEGATIVE)/slice_layers.odb,routing layers: 1 .*targets_stray_m7 routed on M7)
	$(call expect_fail,channels,--level top --only 'slice channels' $(TARGETS_NEGATIVE)/top_channels.odb,slice channels: 12\.)
	$(call expect_fail,completion_missing,--level top --only 'completion to grant' --bench tests/cases/targets_completion_missing.log $(TARGETS_TOP_DB),completion to grant: none .*no .completion_to_grant max N cycles. line)
	$(call expect_fail,completion_over,--level top --only 'completion to grant' --bench tests/cases/targets_completion_over.log $(TARGETS_TOP_DB),completion to grant: 7 cycles)
	$(call expect_fail,completion_unparsed,--level top --only 'completion to grant' --bench tests/cases/targets_completion_unparsed.log $(TARGETS_TOP_DB),completion to grant: none .*unparsed line)
	$(call expect_fail,grant_loop,--level top --only 'grant loop slack' $(TARGETS_TOP_TIMING) --sdc $(TARGETS_NEGATIVE)/short_period.sdc $(TARGETS_TOP_DB),grant loop slack: -?[0-9.]+ ps .*arbiter registers)
	$(call expect_fail,missing_database,--level slice $(TARGETS_NEGATIVE)/absent.odb,run: .*FileNotFoundError)
	@echo "every bad input failed its own check"

# Placed instances by class at each level, and in the whole block with its
# four slices, against the estimate of 104,000 placed instances and 38 SRAMs
.PHONY: instance-classes
instance-classes: $(TARGETS_SLICE_DB) $(TARGETS_TOP_DB) flow/common/instance_classes.tcl
	@mkdir -p $(TARGETS_BUILD)
	@for level in slice:$(TARGETS_SLICE_DB) top:$(TARGETS_TOP_DB); do \
	  CLASSES_DB=$${level#*:} openroad -exit -no_init -threads 1 flow/common/instance_classes.tcl \
	    > $(TARGETS_BUILD)/classes_$${level%%:*}.log 2>&1 || { echo "FAIL: no classes of $${level#*:}"; exit 1; }; \
	  grep -q '^  placed' $(TARGETS_BUILD)/classes_$${level%%:*}.log || { echo "FAIL: no count of $${level#*:}"; exit 1; }; \
	done
	@awk 'FNR == 1 {level++} /^  / {name = $$0; sub(/^  /, "", name); sub(/ +[0-9]+$$/, "", name); \
	  count[name, level] = $$NF; if (!(name in seen)) {seen[name] = 1; order[++n] = name}} \
	  END {printf "%-13s %8s %8s %8s\n", "class", "slice", "top", "block"; \
	    for (i = 1; i <= n; i++) {name = order[i]; block = 4 * count[name, 1] + count[name, 2]; \
	      if (name == "slices") block = 0; if (name == "placed") block -= count["slices", 2]; \
	      printf "%-13s %8d %8d %8d\n", name, count[name, 1], count[name, 2], block}}' \
	  $(TARGETS_BUILD)/classes_slice.log $(TARGETS_BUILD)/classes_top.log | tee $(TARGETS_BUILD)/instance_classes.txt
