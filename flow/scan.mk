# Scan shift simulation

SCAN_OUT := build/scan_shift
SCAN_SLICE_NETLIST := build/rpm_slice/6_final.v
SCAN_SLICE_REPORT := build/rpm_slice/6_floorplan.log
SCAN_BROKEN_DB := build/rpm_slice/tests/broken_chain.odb
SCAN_TOP_REPORT ?= build/flow_top/logs/3_4_stitch.log

# Set SCAN_TOP_DB to shift the chains of an earlier stitched top database
SCAN_TOP_DB ?=
ifeq ($(SCAN_TOP_DB),)
SCAN_TOP_NETLIST := build/flow_top/6_final.v
else
SCAN_TOP_NETLIST := $(SCAN_OUT)/top/$(basename $(notdir $(SCAN_TOP_DB))).v
endif

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-broken

scan-shift: scan-shift-slice scan-shift-top scan-shift-broken

# Shift every chain of the routed slice
scan-shift-slice:
	@mkdir -p $(SCAN_OUT)
	set -o pipefail; python3 scripts/scan_shift.py --top rpm_slice --netlist $(SCAN_SLICE_NETLIST) \
	  --report rpm_slice=$(SCAN_SLICE_REPORT) --out $(SCAN_OUT)/slice | tee $(SCAN_OUT)/slice.log

# Shift every chain of the routed top, through the four slices
scan-shift-top:
	@mkdir -p $(SCAN_OUT)/top
ifneq ($(SCAN_TOP_DB),)
	SCAN_DB=$(SCAN_TOP_DB) SCAN_NETLIST=$(SCAN_TOP_NETLIST) \
	  openroad -no_init -threads 4 -exit tb/scan/write_netlist.tcl > $(SCAN_OUT)/top/write_netlist.log 2>&1
endif
	set -o pipefail; python3 scripts/scan_shift.py --top rpm_top --netlist $(SCAN_TOP_NETLIST) \
	  --block $(SCAN_SLICE_NETLIST) --report rpm_slice=$(SCAN_SLICE_REPORT) --report rpm_top=$(SCAN_TOP_REPORT) \
	  --out $(SCAN_OUT)/top | tee $(SCAN_OUT)/top.log

# Shift the slice with one scan input cut, which must fail on that chain alone
scan-shift-broken:
	@mkdir -p $(SCAN_OUT)/broken
	SCAN_DB=$(SCAN_BROKEN_DB) SCAN_NETLIST=$(SCAN_OUT)/broken/broken_chain.v \
	  openroad -no_init -threads 4 -exit tb/scan/write_netlist.tcl > $(SCAN_OUT)/broken/write_netlist.log 2>&1
	@if python3 scripts/scan_shift.py --top rpm_slice --netlist $(SCAN_OUT)/broken/broken_chain.v \
	  --report rpm_slice=$(SCAN_SLICE_REPORT) --out $(SCAN_OUT)/broken > $(SCAN_OUT)/broken.log 2>&1; then \
	  echo "FAIL: the scan shift passed a broken chain"; exit 1; fi
	@grep -E "^scan_shift: +[0-9]+ .* FAIL$$" $(SCAN_OUT)/broken.log
	@grep -E "open after [0-9]+ flops" $(SCAN_OUT)/broken.log
	@grep -E "output bits unknown" $(SCAN_OUT)/broken.log
	@grep -q "FAIL, 1 of 8 chains failed" $(SCAN_OUT)/broken.log || \
	  { echo "FAIL: the broken netlist did not fail on exactly one chain"; tail -20 $(SCAN_OUT)/broken.log; exit 1; }
	@echo "PASS: the scan shift fails on the broken chain alone"
