# Stepping B0 sources, bench and gate estimate

B0_DIR := build/b0
B0_PATCHES := eco/b0_arbiter.patch eco/b0_rx_credit.patch
B0_SOURCES := $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*') design.json
B0_CASES := periodic_first periodic_ties periodic_without_credit rx_credit_edge
B0_JOBS := 4

.PHONY: b0-rtl b0-model bench-b0 b0-directed b0-directed-negative b0-gates

# Copy A0's sources and apply each change with no fuzz, so a stale patch stops here
$(B0_DIR)/src/applied: $(B0_SOURCES) $(B0_PATCHES)
	rm -rf $(B0_DIR)/src
	mkdir -p $(B0_DIR)/src
	cp -r rtl model tb tests design.json $(B0_DIR)/src/
	set -e; for change in $(B0_PATCHES); do \
	  echo "b0: applying $$change"; \
	  patch -p1 -d $(B0_DIR)/src --forward --fuzz=0 --no-backup-if-mismatch --quiet -i $(CURDIR)/$$change; \
	done
	touch $@

b0-rtl: $(B0_DIR)/src/applied

# Run the reference model tests of B0
b0-model: $(B0_DIR)/src/applied
	python3 -m pytest -q -p no:cacheprovider $(B0_DIR)/src/tests

# Build the whole bench with B0's RTL and run every plusargs entry
bench-b0: $(B0_DIR)/src/applied
	cd $(B0_DIR)/src && python3 tb/run_bench.py --design design.json --out ../bench --jobs $(B0_JOBS)

# Put A0's RTL under B0's bench
$(B0_DIR)/a0/applied: $(B0_DIR)/src/applied
	rm -rf $(B0_DIR)/a0
	mkdir -p $(B0_DIR)/a0
	cp -r rtl design.json $(B0_DIR)/a0/
	cp -r $(B0_DIR)/src/tb $(B0_DIR)/a0/
	touch $@

# Each directed case must fail by its own check on A0's RTL and pass on B0's
b0-directed: $(B0_DIR)/a0/applied
	python3 scripts/b0_directed.py --a0 $(B0_DIR)/a0 --b0 $(B0_DIR)/src --out $(B0_DIR)/directed \
	  --jobs $(B0_JOBS) $(B0_CASES)

# Give the check B0's RTL in place of A0's, where every case passes, so it must report a miss
b0-directed-negative: $(B0_DIR)/src/applied
	python3 scripts/b0_directed.py --a0 $(B0_DIR)/src --b0 $(B0_DIR)/src --out $(B0_DIR)/directed_negative \
	  --jobs $(B0_JOBS) $(B0_CASES); \
	  status=$$?; test $$status -eq 1 || { echo "b0: negative check ended with $$status, expected 1"; exit 1; }; \
	  echo "b0: the directed check fails when A0's RTL passes the cases"

# Synthesize each changed module alone from both sources, whole and as the change's own cells
b0-gates: $(B0_DIR)/src/applied
	python3 scripts/b0_gates.py --a0 . --b0 $(B0_DIR)/src --libraries $(ASAP7_LIB_DIR) --out $(B0_DIR)/gates
