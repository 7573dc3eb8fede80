# Flat timing and clock reports across the hierarchy

TIMING_OUT ?= build/timing
TIMING_TOP ?= build/flow_top
TIMING_SLICE ?= build/rpm_slice
TIMING_JOBS ?= 4
CLOCK_SLICE_SDC ?= flow/sdc/rpm_slice.func.sdc
TIMING_LIBS_ENV = TIMING_LIBS_SS='$(STDCELL_SS_LIBS) $(SLICE_SRAM_LIBS) $(TOP_SRAM_LIBS)' \
  TIMING_LIBS_FF='$(STDCELL_FF_LIBS) $(SLICE_SRAM_LIBS) $(TOP_SRAM_LIBS)'
TIMING_FLAT = python3 scripts/flat_timing.py --top-netlist $(TIMING_TOP)/6_final.v --top-spef $(TIMING_TOP)/6_final.spef \
  --slice-netlist $(TIMING_SLICE)/6_final.v --slice-spef $(TIMING_SLICE)/6_final.spef \
  --slice-model $(TIMING_SLICE)/rpm_slice_CORNER.lib --jobs $(TIMING_JOBS)

.PHONY: flat-timing flat-timing-negative clock-report clock-report-slice clock-report-top clock-report-negative

# Both modes at SS and FF: the slice alone, the top with slice models, and flat
flat-timing:
	@mkdir -p $(TIMING_OUT)
	set -o pipefail; $(TIMING_LIBS_ENV) $(TIMING_FLAT) --out $(TIMING_OUT)/flat | tee $(TIMING_OUT)/flat.log

# The slice alone at a 300 ps core period, which must fail on setup
$(TIMING_OUT)/negative/sdc/rpm_slice.func.sdc: flow/sdc/rpm_slice.func.sdc
	@mkdir -p $(@D)
	sed 's/^set core_period 1176$$/set core_period 300/' $< > $@.new
	grep -q '^set core_period 300$$' $@.new
	mv $@.new $@

# The top with an at_mean_arrival call whose clock is no plain word
$(TIMING_OUT)/negative/sdc/rpm_top.func.sdc: flow/sdc/rpm_top.func.sdc
	@mkdir -p $(@D)
	sed 's/^set core \[at_mean_arrival core_clk\]$$/set core [at_mean_arrival [lindex {core_clk} 0]]/' $< > $@.new
	grep -q 'lindex {core_clk} 0' $@.new
	mv $@.new $@

flat-timing-negative: $(TIMING_OUT)/negative/sdc/rpm_slice.func.sdc $(TIMING_OUT)/negative/sdc/rpm_top.func.sdc
	@echo "== flat timing of the slice at 300 ps, which must fail"
	@if $(TIMING_LIBS_ENV) $(TIMING_FLAT) --views slice --modes func --sdc $(TIMING_OUT)/negative/sdc/{level}.{mode}.sdc \
	  --out $(TIMING_OUT)/negative > $(TIMING_OUT)/negative.log 2>&1; then \
	  echo "FAIL: flat timing passed a 300 ps period"; exit 1; fi
	@grep -E '^FAIL: func rpm_slice alone setup WNS -[0-9]' $(TIMING_OUT)/negative.log
	@echo "== flat timing without the top's SPEF, which must fail"
	@if $(TIMING_LIBS_ENV) $(TIMING_FLAT) --top-spef $(TIMING_OUT)/missing.spef --out $(TIMING_OUT)/missing \
	  > $(TIMING_OUT)/missing.log 2>&1; then \
	  echo "FAIL: flat timing passed without the top's SPEF"; exit 1; fi
	@grep -E '^FAIL: .*missing.spef is missing' $(TIMING_OUT)/missing.log
	@echo "== flat timing from a port reference pin that the netlist lacks, which must fail"
	@if $(TIMING_LIBS_ENV) $(TIMING_FLAT) --views flat --modes func \
	  --port-references tests/cases/flat_reference_missing_pin.refs --out $(TIMING_OUT)/missing_pin \
	  > $(TIMING_OUT)/missing_pin.log 2>&1; then \
	  echo "FAIL: flat timing passed a reference pin that the netlist lacks"; exit 1; fi
	@grep -m1 -E '^FAIL: flat_func_(SS|FF) .*reference pin u_up_staging.g_entry.99.\S+ of core_clk is not a register clock pin' \
	  $(TIMING_OUT)/missing_pin.log
	@echo "== flat timing with no port reference for link_clk3, which must fail"
	@if $(TIMING_LIBS_ENV) $(TIMING_FLAT) --views flat --modes func \
	  --port-references tests/cases/flat_reference_missing_clock.refs --out $(TIMING_OUT)/missing_clock \
	  > $(TIMING_OUT)/missing_clock.log 2>&1; then \
	  echo "FAIL: flat timing passed a clock without a port reference"; exit 1; fi
	@grep -m1 -E '^FAIL: flat_func_(SS|FF) .*no port reference is recorded for link_clk3' $(TIMING_OUT)/missing_clock.log
	@echo "== flat timing of a top SDC whose at_mean_arrival call can't be replaced, which must fail"
	@if $(TIMING_LIBS_ENV) $(TIMING_FLAT) --views flat --modes func --sdc $(TIMING_OUT)/negative/sdc/{level}.{mode}.sdc \
	  --port-references tests/cases/flat_reference_missing_clock.refs --out $(TIMING_OUT)/unmatched \
	  > $(TIMING_OUT)/unmatched.log 2>&1; then \
	  echo "FAIL: flat timing passed an at_mean_arrival call that it did not replace"; exit 1; fi
	@grep -m1 -E '^FAIL: .*rpm_top.func.sdc line [0-9]+ is not understood: set core \[at_mean_arrival \[lindex' \
	  $(TIMING_OUT)/unmatched.log

# Insertion, skew and clock pin slew per clock, at SS in functional mode
clock-report: clock-report-slice clock-report-top

clock-report-slice:
	@mkdir -p $(TIMING_OUT)
	set -o pipefail; TIMING_LEVEL=rpm_slice TIMING_MODE=func TIMING_CORNER=SS \
	  TIMING_LIBS='$(STDCELL_SS_LIBS) $(SLICE_SRAM_LIBS)' TIMING_NETLISTS=$(TIMING_SLICE)/6_final.v \
	  TIMING_SPEF=$(TIMING_SLICE)/6_final.spef TIMING_SDC=$(CLOCK_SLICE_SDC) \
	  TIMING_REPORT=$(TIMING_OUT)/clock_rpm_slice.rpt sta -no_init -exit scripts/clock_report.tcl \
	  | tee $(TIMING_OUT)/clock_rpm_slice.log

clock-report-top:
	@mkdir -p $(TIMING_OUT)
	set -o pipefail; TIMING_LEVEL=rpm_top TIMING_BLOCK=rpm_slice TIMING_VIEW=netlist TIMING_MODE=func TIMING_CORNER=SS \
	  TIMING_LIBS='$(STDCELL_SS_LIBS) $(SLICE_SRAM_LIBS) $(TOP_SRAM_LIBS)' \
	  TIMING_NETLISTS='$(TIMING_TOP)/6_final.v $(TIMING_SLICE)/6_final.v' TIMING_SPEF=$(TIMING_TOP)/6_final.spef \
	  TIMING_BLOCK_SPEFS='$(foreach index,0 1 2 3,u_slice$(index)=$(TIMING_SLICE)/6_final.spef)' \
	  TIMING_SDC=flow/sdc/rpm_top.func.sdc TIMING_REPORT=$(TIMING_OUT)/clock_rpm_top.rpt \
	  sta -no_init -exit scripts/clock_report.tcl | tee $(TIMING_OUT)/clock_rpm_top.log

# The slice against a 50 ps slew limit, which its clock pins must break
$(TIMING_OUT)/negative/sdc/rpm_slice.slew.sdc: flow/sdc/rpm_slice.func.sdc
	@mkdir -p $(@D)
	{ cat $<; echo 'set_max_transition 50 [current_design]'; } > $@

clock-report-negative: $(TIMING_OUT)/negative/sdc/rpm_slice.slew.sdc
	@echo "== clock report of the slice at a 50 ps slew limit, which must fail"
	@if $(MAKE) --no-print-directory clock-report-slice CLOCK_SLICE_SDC=$< TIMING_OUT=$(TIMING_OUT)/negative \
	  > $(TIMING_OUT)/clock_negative.log 2>&1; then \
	  echo "FAIL: the clock report passed a 50 ps slew limit"; exit 1; fi
	@grep -m 1 -E '^FAIL: core_clk slew [0-9.]+ ps at .* is over 50.0 ps' $(TIMING_OUT)/clock_negative.log \
	  || { echo "FAIL: the clock report failed without its slew line"; exit 1; }
