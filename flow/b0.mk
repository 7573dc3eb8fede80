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

# Design descriptions of B0 for sign-off, naming its patched sources
$(B0_DIR)/design/rpm_slice.json: designs/rpm_slice.json scripts/b0_design.py $(B0_DIR)/src/applied
	python3 scripts/b0_design.py $< --source $(B0_DIR)/src --out $@

$(B0_DIR)/design/rpm_top.json: design.json scripts/b0_design.py $(B0_DIR)/src/applied
	python3 scripts/b0_design.py $< --source $(B0_DIR)/src --out $@

.PHONY: b0-design
b0-design: $(B0_DIR)/design/rpm_slice.json $(B0_DIR)/design/rpm_top.json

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

# Synthesis of B0's RTL at both levels, with the flow's Yosys settings
B0_THREADS := 2
B0_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DONT_USE_CELLS='$(ORFS_DONT_USE_CELLS)' \
  NUM_CORES=$(B0_THREADS) RTL_ROOT=$(abspath $(B0_DIR)/src/rtl)

# Synthesis follows the content of B0's RTL and of the flow's synthesis
# settings, so that a patch hunk in the bench or the model, or a new copy
# of the same sources, does not synthesize B0 again
$(B0_DIR)/rtl.hash: $(B0_DIR)/src/applied
	@cd $(B0_DIR)/src && find rtl -type f | LC_ALL=C sort | xargs sha256sum | sha256sum > ../rtl.hash.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "b0: RTL changed"; fi

$(B0_DIR)/synth/rpm_slice/synth.hash $(B0_DIR)/synth/rpm_top/synth.hash: $(B0_DIR)/synth/%/synth.hash: \
  $(B0_DIR)/rtl.hash flow/common/orfs.mk FORCE
	$(call content_stamp)

$(B0_DIR)/synth/%/1_synth.v: $(B0_DIR)/synth/%/synth.hash
	rm -rf $(@D)/orfs
	mkdir -p $(@D)
	@echo "b0: synthesizing $* from B0's RTL"
	$(B0_ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/$(if $(filter rpm_slice,$*),slice,top)/config.mk) \
	  WORK_HOME=$(abspath $(@D)/orfs) $(abspath $(@D)/orfs/results/asap7/$*/base/1_2_yosys.v) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cp $(@D)/orfs/results/asap7/$*/base/1_2_yosys.v $@

# Keep every step's files, since later steps and the checks read them
.PRECIOUS: $(B0_DIR)/synth/%/1_synth.v $(B0_DIR)/compare/%/compare.json $(B0_DIR)/%/sources.tcl \
  $(B0_DIR)/%/patch.hash $(B0_DIR)/%/held.hash $(B0_DIR)/%/6_1_patch.odb $(B0_DIR)/%/6_1_patch.v $(B0_DIR)/%/6_1_patch.def $(B0_DIR)/%/klayout.lyt \
  $(B0_DIR)/%/6_final.odb $(B0_DIR)/%/6_final.def $(B0_DIR)/%/6_final.v $(B0_DIR)/%/6_final.spef \
  $(B0_DIR)/%/6_final.gds $(B0_DIR)/rpm_slice/rpm_slice.lef $(B0_DIR)/rpm_slice/rpm_slice_%.lib

.PHONY: b0-synth
b0-synth: $(B0_DIR)/synth/rpm_slice/1_synth.v $(B0_DIR)/synth/rpm_top/1_synth.v

# A0's routed levels, which the patches start from
B0_A0_SLICE ?= $(SLICE_BUILD)
B0_A0_TOP ?= $(TOP_BUILD)
B0_A0_rpm_slice = $(B0_A0_SLICE)
B0_A0_rpm_top = $(B0_A0_TOP)
B0_CHANGE_rpm_slice = b0_rx_credit
B0_CHANGE_rpm_top = b0_arbiter
B0_LIBERTY_rpm_slice = --extra-lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib --extra-lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
B0_LIBERTY_rpm_top = --extra-lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib --extra-lib $(B0_A0_SLICE)/rpm_slice_SS.lib
B0_NETLIST_SCRIPTS = scripts/b0_netlist.py scripts/b0_compare.py
B0_OPENROAD = openroad -exit -no_init -threads $(B0_THREADS)

# Each level's steps follow A0's own files as well
$(B0_DIR)/compare/rpm_slice/compare.json $(B0_DIR)/rpm_slice/sources.tcl: $(B0_A0_SLICE)/6_final.v
$(B0_DIR)/compare/rpm_top/compare.json $(B0_DIR)/rpm_top/sources.tcl: $(B0_A0_TOP)/6_final.v $(B0_A0_SLICE)/rpm_slice_SS.lib
$(B0_DIR)/rpm_slice/patch.hash: $(B0_A0_SLICE)/6_final.odb
$(B0_DIR)/rpm_top/patch.hash: $(B0_A0_TOP)/6_final.odb

# Compare the changed registers' cones of A0's netlist with B0's
$(B0_DIR)/compare/%/compare.json: $(B0_DIR)/synth/%/1_synth.v $(B0_NETLIST_SCRIPTS)
	@mkdir -p $(@D)
	python3 scripts/b0_compare.py --a0 $(B0_A0_$*)/6_final.v --b0 $< --top $* \
	  --libraries $(ASAP7_LIB_DIR) $(B0_LIBERTY_$*) --out $(@D) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	grep -E '^(compare:|A0 cones|B0 cones)' $(@D).log

# Find the A0 nets each patch reads by their function
$(B0_DIR)/%/sources.tcl: $(B0_DIR)/synth/%/1_synth.v scripts/b0_sources.py $(B0_NETLIST_SCRIPTS)
	python3 scripts/b0_sources.py $(B0_CHANGE_$*) --a0 $(B0_A0_$*)/6_final.v --b0 $< --top $* \
	  --libraries $(ASAP7_LIB_DIR) $(B0_LIBERTY_$*) --out $@

# Patch A0's routed database from its spares, unrouted, when the content
# of A0's database, the patch's sources or its scripts changes
$(B0_DIR)/%/patch.hash: $(B0_DIR)/%/sources.tcl flow/b0/patch.tcl flow/b0/b0_rx_credit.tcl flow/b0/b0_arbiter.tcl FORCE
	$(call content_stamp)

$(B0_DIR)/%/6_1_patch.odb: $(B0_DIR)/%/patch.hash
	@echo "b0: patching $* with $(B0_CHANGE_$*)"
	set -o pipefail; B0_A0_DB=$(B0_A0_$*)/6_final.odb B0_SOURCES=$(@D)/sources.tcl B0_OUT=$(@D) \
	  $(B0_OPENROAD) flow/b0/$(B0_CHANGE_$*).tcl 2>&1 | grep -v '^\[INFO ODB' | tee $(@D)/patch.log

$(B0_DIR)/%/6_1_patch.v $(B0_DIR)/%/6_1_patch.def: $(B0_DIR)/%/6_1_patch.odb
	@test -f $@

.PHONY: b0-patch
b0-patch: $(B0_DIR)/rpm_slice/6_1_patch.odb $(B0_DIR)/rpm_top/6_1_patch.odb

# Prove the patched netlist equal to B0's synthesized netlist on every cone
# that the change or the patch touches
b0_prove = python3 scripts/b0_prove.py --patched $(1) --b0 $(B0_DIR)/synth/$(2)/1_synth.v \
  --compare $(B0_DIR)/compare/$(2)/compare.json --rewired $(B0_DIR)/$(2)/$(B0_CHANGE_$(2)).rewired --top $(2) \
  --libraries $(ASAP7_LIB_DIR) $(B0_LIBERTY_$(2)) --out $(3)

$(B0_DIR)/prove/%/proven: $(B0_DIR)/%/6_1_patch.v $(B0_DIR)/compare/%/compare.json scripts/b0_prove.py
	@mkdir -p $(@D)
	set -o pipefail; $(call b0_prove,$<,$*,$(@D)) | grep -v '^  paired' | tee $(@D).log
	touch $@

# Give the proof A0's unpatched netlist, which must fail
$(B0_DIR)/prove/%/a0_fails: $(B0_DIR)/prove/%/proven
	@echo "b0: proving A0's own $* netlist against B0, which must fail"
	@if $(call b0_prove,$(B0_A0_$*)/6_final.v,$*,$(B0_DIR)/prove/$*_a0) > $(B0_DIR)/prove/$*_a0.log 2>&1; then \
	  echo "b0: FAIL, the proof passed A0's unpatched netlist"; exit 1; fi
	grep -E 'differs|model found' $(B0_DIR)/prove/$*_a0.log | head -5
	touch $@

.PHONY: b0-prove
b0-prove: $(foreach level,rpm_slice rpm_top,$(B0_DIR)/prove/$(level)/proven $(B0_DIR)/prove/$(level)/a0_fails)

# Route each patch with every other net held: step 1 turns every routed
# net that the patch does not list into special wiring of its own shapes,
# step 2 routes the patch's nets alone among them in a session read from
# DEF, and step 3 copies those wires into the patched database, which keeps
# every other wire, cell and filler as A0 had them, and writes the DEF,
# netlist and SPEF; step 4 checks the rules around the routed nets. The
# ECO round (flow/common/eco_route.tcl), which was used here first,
# reroutes every net of the block. The router's thread count is pinned for
# each level like the flow's, because routing repeats exactly only at a
# fixed count. The top's sessions read and check the whole top in each
# round, so they take eight.
B0_ROUTE_THREADS_rpm_slice := 3
B0_ROUTE_THREADS_rpm_top := 8
B0_FLOW_rpm_slice = flow/slice
B0_FLOW_rpm_top = flow/top

# Step 4 runs the router's own rule check around the routed nets of the
# spliced database. The router judges corner spacing and end-of-line
# keep-out against regular wires only, so each place where a routed wire
# comes too close to a held wire gets a keep-out on the held net
# (held/keepouts.txt), and the round runs again, at most B0_HELD_ROUNDS
# times. A held net that blocks a routed net in the router's own report,
# or whose keep-out did not keep the routed wire away, is given back to the
# router (held/given_back.nets) with A0's wire as its first route. A
# database whose check fails is removed.
B0_HELD_ROUNDS := 8

# The held route of the nets listed in $(1)/$(3).nets on $(1)/6_1_patch.odb,
# with the flow settings of folder $(2), the LEF files $(4) and $(5)
# threads, to $(1)/6_final.odb. The top's slew ECO (top.mk) uses it too.
define held_route
	@mkdir -p $(1)/held
	@rm -f $(1)/held/given_back.nets $(1)/held/keepouts.txt $(1)/held/wires.txt $(1)/held/*.log
	@set -o pipefail; round=1; while :; do \
	  for step in held_1_special held_2_route held_3_splice held_4_check; do \
	    B0_FLOW=$(2) B0_OUT=$(1) B0_CHANGE=$(3) B0_LEFS='$(4)' ASAP7_DIR=$(ASAP7_DIR) \
	      openroad -exit -no_init -threads $(5) flow/b0/$$step.tcl 2>&1 \
	      | grep -v '^\[INFO ODB' > $(1)/held/$$step.$$round.log || break; \
	  done; \
	  grep -hE '^b0:|DRT-0199' $(1)/held/held_*.$$round.log; \
	  if grep -q '^b0: check: no violation touches' $(1)/held/held_4_check.$$round.log 2>/dev/null; then break; fi; \
	  if ! grep -q 'route the round again' $(1)/held/held_*.$$round.log 2>/dev/null \
	    || [ $$round -ge $(B0_HELD_ROUNDS) ]; then \
	    tail -30 $(1)/held/$$step.$$round.log; echo "held route: FAIL in $(1), round $$round"; \
	    rm -f $(1)/6_final.odb; exit 1; fi; \
	  round=$$((round + 1)); \
	done
endef

# The held route follows the content of the patched database and of its
# scripts
$(B0_DIR)/rpm_slice/held.hash $(B0_DIR)/rpm_top/held.hash: $(B0_DIR)/%/held.hash: $(B0_DIR)/%/6_1_patch.odb $(B0_HELD) FORCE
	$(call content_stamp)

$(B0_DIR)/%/6_final.odb: $(B0_DIR)/%/held.hash
	@echo "b0: routing the patch of $*"
	$(call held_route,$(@D),$(B0_FLOW_$*),$(B0_CHANGE_$*),$(B0_GDS_LEFS_$*),$(B0_ROUTE_THREADS_$*))

$(B0_DIR)/%/6_final.def $(B0_DIR)/%/6_final.v $(B0_DIR)/%/6_final.spef: $(B0_DIR)/%/6_final.odb
	@test -f $@

.PHONY: b0-route b0-route-slice b0-route-top
b0-route-slice: $(B0_DIR)/rpm_slice/6_final.odb
b0-route-top: $(B0_DIR)/rpm_top/6_final.odb
b0-route: b0-route-slice b0-route-top

# Views of the routed B0 slice for the top, written by the slice's own
# scripts from the views SDC of A0, one corner a session
# Each follows its inputs' content (content_stamp), not their dates.
$(B0_DIR)/rpm_slice/abstract.hash: $(B0_DIR)/rpm_slice/6_final.odb $(SLICE_FLOW)/6_abstract.tcl FORCE
	$(call content_stamp)

$(B0_DIR)/rpm_slice/rpm_slice.lef: $(B0_DIR)/rpm_slice/abstract.hash
	@echo "b0: abstract of the slice"
	@set -o pipefail; $(SLICE_STAGE_ENV) SLICE_BUILD=$(@D) $(B0_OPENROAD) $(SLICE_FLOW)/6_abstract.tcl \
	  > $(@D)/6_abstract.log 2>&1 || { tail -20 $(@D)/6_abstract.log; exit 1; }

$(foreach corner,SS TT FF,$(B0_DIR)/rpm_slice/model_$(corner).hash): $(B0_DIR)/rpm_slice/model_%.hash: \
  $(B0_DIR)/rpm_slice/6_final.odb $(B0_DIR)/rpm_slice/6_final.spef $(SLICE_BUILD)/views.sdc \
  $(SLICE_FLOW)/6_timing_model.tcl flow/common/model_derate.tcl $(SLICE_FLOW)/settings.tcl FORCE
	$(call content_stamp)

$(B0_DIR)/rpm_slice/rpm_slice_%.lib: $(B0_DIR)/rpm_slice/model_%.hash
	@echo "b0: timing model of the slice at $*"
	@set -o pipefail; $(SLICE_STAGE_ENV) SLICE_BUILD=$(@D) SLICE_CORNER=$* \
	  SLICE_CORNER_LIBS='$(STDCELL_$*_LIBS) $(SLICE_SRAM_LIBS)' SLICE_VIEWS_SDC=$(SLICE_BUILD)/views.sdc \
	  $(B0_OPENROAD) $(SLICE_FLOW)/6_timing_model.tcl > $(@D)/6_timing_model_$*.log 2>&1 \
	  || { tail -20 $(@D)/6_timing_model_$*.log; exit 1; }
	@grep -E '^(limited|worst clock)' $(@D)/6_timing_model_$*.log

.PHONY: b0-views-slice
b0-views-slice: $(B0_DIR)/rpm_slice/rpm_slice.lef $(foreach corner,SS TT FF,$(B0_DIR)/rpm_slice/rpm_slice_$(corner).lib)

# Views of the routed B0 top, written by the top's own scripts on B0's
# slice views, from A0's views SDC (no driving cell on the clocks), one
# corner a session
$(B0_DIR)/rpm_top/abstract.hash: $(B0_DIR)/rpm_top/6_final.odb $(TOP_FLOW)/6_abstract.tcl FORCE
	$(call content_stamp)

$(B0_DIR)/rpm_top/rpm_top.lef: $(B0_DIR)/rpm_top/abstract.hash
	@echo "b0: abstract of the top"
	@set -o pipefail; TOP_BUILD=$(@D) $(B0_OPENROAD) $(TOP_FLOW)/6_abstract.tcl \
	  > $(@D)/6_abstract.log 2>&1 || { tail -20 $(@D)/6_abstract.log; exit 1; }

$(foreach corner,SS TT FF,$(B0_DIR)/rpm_top/model_$(corner).hash): $(B0_DIR)/rpm_top/model_%.hash: \
  $(B0_DIR)/rpm_top/6_final.odb $(B0_DIR)/rpm_top/6_final.spef $(TOP_BUILD)/views.sdc \
  $(TOP_FLOW)/6_timing_model.tcl flow/common/model_derate.tcl $(B0_DIR)/rpm_slice/rpm_slice_%.lib FORCE
	$(call content_stamp)

$(B0_DIR)/rpm_top/rpm_top_%.lib: $(B0_DIR)/rpm_top/model_%.hash
	@echo "b0: timing model of the top at $*"
	@set -o pipefail; TOP_BUILD=$(@D) TOP_FLOW=$(TOP_FLOW) ASAP7_DIR=$(ASAP7_DIR) TOP_CORNER=$* \
	  TOP_VIEWS_SDC=$(TOP_BUILD)/views.sdc \
	  TOP_CORNER_LIBS='$(STDCELL_$*_LIBS) $(TOP_SRAM_LIBS) $(B0_DIR)/rpm_slice/rpm_slice_$*.lib' \
	  $(B0_OPENROAD) $(TOP_FLOW)/6_timing_model.tcl > $(@D)/6_timing_model_$*.log 2>&1 \
	  || { tail -20 $(@D)/6_timing_model_$*.log; exit 1; }

.PHONY: b0-views-top
b0-views-top: $(B0_DIR)/rpm_top/rpm_top.lef $(foreach corner,SS TT FF,$(B0_DIR)/rpm_top/rpm_top_$(corner).lib)

# Stream each routed level to GDS as the flow does. The layer map finds its
# LEF files relative to the DEF, so the technology file is written beside
# it. The top takes B0's slice.
B0_GDS_LEFS_rpm_slice = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(STDCELL_LEFS) $(SLICE_SRAM_LEFS)
B0_GDS_LEFS_rpm_top = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(STDCELL_LEFS) $(TOP_SRAM_LEFS) \
  $(B0_DIR)/rpm_slice/rpm_slice.lef
B0_GDS_IN_rpm_slice = $(STDCELL_GDS)
B0_GDS_IN_rpm_top = $(STDCELL_GDS) $(B0_DIR)/rpm_slice/6_final.gds

$(B0_DIR)/%/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(B0_GDS_LEFS_$*) --reference-dir $(@D)

$(B0_DIR)/rpm_top/klayout.lyt: $(B0_DIR)/rpm_slice/rpm_slice.lef
$(B0_DIR)/rpm_top/6_final.gds: $(B0_DIR)/rpm_slice/6_final.gds

$(B0_DIR)/%/6_final.gds: $(B0_DIR)/%/6_final.def $(B0_DIR)/%/klayout.lyt
	@echo "b0: streaming $*"
	@set -o pipefail; GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$* \
	  -rd in_def=$< -rd in_files="$(B0_GDS_IN_$*)" -rd seal_file= \
	  -rd out_file=$(@D)/6_final.new.gds -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1
	@if grep -iE 'warning.*via|not found|unknown' $(@D)/gds.log; then \
	  echo "b0: FAIL, the stream lost shapes"; exit 1; fi
	mv $(@D)/6_final.new.gds $@

.PHONY: b0-gds b0-gds-slice b0-gds-top
b0-gds-slice: $(B0_DIR)/rpm_slice/6_final.gds
b0-gds-top: $(B0_DIR)/rpm_top/6_final.gds
b0-gds: b0-gds-slice b0-gds-top

# Grant loop of A0's and B0's routed tops at SS, each on the parasitics
# extracted from its final layout and on its own slice views
B0_LOOP_ENV = TOP_FLOW=flow/top TOP_SDC=flow/sdc/rpm_top.func.sdc ASAP7_DIR=$(ASAP7_DIR)

.PHONY: b0-grant-loop
b0-grant-loop: $(B0_DIR)/rpm_top/6_final.spef $(B0_DIR)/rpm_slice/rpm_slice_SS.lib $(B0_DIR)/rpm_slice/rpm_slice_FF.lib
	set -o pipefail; $(B0_LOOP_ENV) B0_LOOP_DB=$(B0_A0_TOP)/6_final.odb B0_LOOP_SPEF=$(B0_A0_TOP)/6_final.spef \
	  B0_LOOP_LABEL=A0 TOP_SS_LIBS='$(STDCELL_SS_LIBS) $(TOP_SRAM_LIBS) $(B0_A0_SLICE)/rpm_slice_SS.lib' \
	  TOP_FF_LIBS='$(STDCELL_FF_LIBS) $(TOP_SRAM_LIBS) $(B0_A0_SLICE)/rpm_slice_FF.lib' \
	  $(B0_OPENROAD) flow/b0/grant_loop.tcl > $(B0_DIR)/rpm_top/grant_loop_a0.log 2>&1
	set -o pipefail; $(B0_LOOP_ENV) B0_LOOP_DB=$(B0_DIR)/rpm_top/6_final.odb B0_LOOP_SPEF=$< \
	  B0_LOOP_LABEL=B0 TOP_SS_LIBS='$(STDCELL_SS_LIBS) $(TOP_SRAM_LIBS) $(B0_DIR)/rpm_slice/rpm_slice_SS.lib' \
	  TOP_FF_LIBS='$(STDCELL_FF_LIBS) $(TOP_SRAM_LIBS) $(B0_DIR)/rpm_slice/rpm_slice_FF.lib' \
	  $(B0_OPENROAD) flow/b0/grant_loop.tcl > $(B0_DIR)/rpm_top/grant_loop_b0.log 2>&1
	@grep -h -A12 '^ *slack ps' $(B0_DIR)/rpm_top/grant_loop_a0.log | head -4
	@grep -h -A12 '^ *slack ps' $(B0_DIR)/rpm_top/grant_loop_b0.log | head -4
	@grep -h 'grant loop slack' $(B0_DIR)/rpm_top/grant_loop_a0.log $(B0_DIR)/rpm_top/grant_loop_b0.log
