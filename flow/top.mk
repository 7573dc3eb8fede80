# rpm_top flow to GDS, and the early sign-off of both levels

include flow/common/orfs.mk
include flow/common/stamp.mk

TOP_BUILD ?= build/flow_top
TOP_FLOW = flow/top
TOP_ORFS = $(TOP_BUILD)/orfs
TOP_SDC ?= flow/sdc/rpm_top.func.sdc
TOP_RESULTS = $(TOP_ORFS)/results/asap7/rpm_top/base
TOP_RTL = rtl/common/rpm_pkg.sv \
  $(filter-out %/rpm_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))

# Hand-off views of the routed slice, taken as delivered. They are named by
# absolute path, which no slice rule matches, so that building the top
# never rebuilds the slice.
SLICE_VIEWS ?= $(abspath build/rpm_slice)
TOP_SLICE_LEF = $(SLICE_VIEWS)/rpm_slice.lef
TOP_SLICE_GDS = $(SLICE_VIEWS)/6_final.gds

# The thread count is pinned, because placement and routing repeat exactly
# only at a fixed count. Twelve leave three cores for the slice's B0 and
# the checks while the top routes.
TOP_THREADS = 12
TOP_OPENROAD = openroad -exit -no_init -threads $(TOP_THREADS)
TOP_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_ORFS)) \
  TOP_SDC=$(abspath $(TOP_SDC)) SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(ORFS_DONT_USE_CELLS)'

# Environment of the own stages
TOP_STAGE_ENV = TOP_BUILD=$(TOP_BUILD) TOP_FLOW=$(TOP_FLOW) TOP_SDC=$(TOP_SDC) TOP_FINAL_FROM=$(TOP_FINAL_FROM) \
  ASAP7_DIR=$(ASAP7_DIR) QT_QPA_PLATFORM=offscreen \
  TOP_SS_LIBS='$(STDCELL_SS_LIBS) $(TOP_SRAM_LIBS) $(SLICE_VIEWS)/rpm_slice_SS.lib' \
  TOP_FF_LIBS='$(STDCELL_FF_LIBS) $(TOP_SRAM_LIBS) $(SLICE_VIEWS)/rpm_slice_FF.lib' \
  TOP_TT_LIBS='$(STDCELL_TT_LIBS) $(TOP_SRAM_LIBS) $(SLICE_VIEWS)/rpm_slice_TT.lib' \
  DONT_USE_CELLS='$(ORFS_DONT_USE_CELLS)'

# Write a stage's input hash, and touch it only when the hash changes, so
# that a stage reruns on new content and never on a new date alone. Of the
# settings file, only the lines that the stage's scripts read are hashed.
define top_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE $(TOP_FLOW)/settings.tcl,$^); echo '$(ORFS_DONT_USE_CELLS)'; \
	  for name in $$(grep -ohE '\$${?(::)?[a-z_][a-z0-9_]*' $(1) /dev/null | sed 's/^\$${\?\(::\)\?//' | sort -u); do \
	    grep -E "^set $$name " $(TOP_FLOW)/settings.tcl || true; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one own stage with its log
define top_stage_run
	@mkdir -p $(TOP_BUILD)/logs
	@echo "== rpm_top $(1)"
	set -o pipefail; $(TOP_STAGE_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/$(1).tcl 2>&1 | tee $(TOP_BUILD)/logs/$(1).log
endef

.PHONY: FORCE
FORCE:

# Synthesis of the top's own logic, the slices as black boxes
$(TOP_BUILD)/1_synth.hash: $(TOP_RTL) $(TOP_SDC) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_canonicalize.tcl flow/common/orfs.mk FORCE
	$(call top_hash,/dev/null)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.hash
	rm -rf $(TOP_ORFS)
	$(TOP_ORFS_MAKE) $(abspath $(TOP_RESULTS))/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $@

$(TOP_BUILD)/1_synth.odb: $(TOP_BUILD)/1_synth.v $(TOP_SLICE_LEF)
	$(TOP_ORFS_MAKE) synth
	cp $(TOP_RESULTS)/1_synth.odb $@.new
	mv $@.new $@

.PHONY: synth-top
synth-top: $(TOP_BUILD)/1_synth.odb

# Own stages, each from the database before it
define top_stage
$(TOP_BUILD)/$(1).hash: $(TOP_BUILD)/$(2).odb $(TOP_FLOW)/$(1).tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/geometry.tcl $(3) FORCE
	$$(call top_hash,$(TOP_FLOW)/$(1).tcl $(TOP_FLOW)/geometry.tcl $(filter %.tcl,$(3)))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).hash
	$$(call top_stage_run,$(1))
endef

# The repair stages and the routed ECOs also time the typical corner
TOP_TT_TIMING = $(SLICE_VIEWS)/rpm_slice_TT.lib

TOP_TIMING = $(TOP_FLOW)/timing.tcl $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/reports.tcl $(TOP_SDC) \
  $(SLICE_VIEWS)/rpm_slice_SS.lib $(SLICE_VIEWS)/rpm_slice_FF.lib

$(eval $(call top_stage,2_1_floorplan,1_synth))
$(eval $(call top_stage,2_2_macros,2_1_floorplan))
$(eval $(call top_stage,2_3_pins,2_2_macros))
$(eval $(call top_stage,2_4_pdn,2_3_pins))
$(eval $(call top_stage,2_5_scan,2_4_pdn))
$(eval $(call top_stage,3_1_gpl,2_5_scan,$(TOP_FLOW)/timing.tcl $(TOP_SDC) $(SLICE_VIEWS)/rpm_slice_SS.lib))
$(eval $(call top_stage,3_2_spares,3_1_gpl,$(TOP_FLOW)/clocks.tcl))
$(eval $(call top_stage,3_3_dpl,3_2_spares))
$(eval $(call top_stage,3_4_stitch,3_3_dpl,$(TOP_FLOW)/clocks.tcl))

# Placed timing at both corners and the grant loop estimate
$(TOP_BUILD)/3_5_report.log: $(TOP_BUILD)/3_4_stitch.odb $(TOP_FLOW)/3_5_report.tcl $(TOP_FLOW)/settings.tcl $(TOP_TIMING)
	$(call top_stage_run,3_5_report)
	cp $(TOP_BUILD)/logs/3_5_report.log $@

# The SRAMs' signal pins on M4 tracks, and the same check on the SRAMs
# moved one row up, which it must fail
.PHONY: check-sram-tracks-top check-sram-tracks-negative
check-sram-tracks-top: $(TOP_BUILD)/2_2_macros.odb $(TOP_FLOW)/check_sram_tracks.tcl
	$(TOP_STAGE_ENV) TOP_CHECK_DB=$< $(TOP_OPENROAD) $(TOP_FLOW)/check_sram_tracks.tcl

check-sram-tracks-negative: $(TOP_BUILD)/2_2_macros.odb $(TOP_FLOW)/check_sram_tracks.tcl
	@if $(TOP_STAGE_ENV) TOP_CHECK_DB=$< TOP_CHECK_SHIFT=0.27 $(TOP_OPENROAD) $(TOP_FLOW)/check_sram_tracks.tcl; then \
	  echo "FAIL: the track check passed SRAMs one row off the grid"; exit 1; fi
	@echo "PASS: the track check fails on SRAMs one row off the grid"

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_BUILD)/2_5_scan.odb
place-top: $(TOP_BUILD)/3_4_stitch.odb $(TOP_BUILD)/3_5_report.log

# Clock trees, repair and routing, each from the database before it
$(eval $(call top_stage,4_1_cts,3_4_stitch,$(TOP_TIMING) $(TOP_FLOW)/clocks.tcl flow/common/scan_order.tcl))
$(eval $(call top_stage,4_2_repair,4_1_cts,$(TOP_TIMING) $(TOP_TT_TIMING) flow/common/hold_report.tcl))
$(eval $(call top_stage,4_3_clock,4_2_repair))
$(eval $(call top_stage,5_1_grt,4_3_clock,$(TOP_TIMING) $(TOP_TT_TIMING) flow/common/hold_report.tcl))
$(eval $(call top_stage,5_2_route,5_1_grt))
$(eval $(call top_stage,5_3_eco,5_2_route,$(TOP_TIMING) $(TOP_TT_TIMING) $(TOP_FLOW)/5_3_apply.tcl $(TOP_FLOW)/5_3_corner.tcl \
  $(TOP_FLOW)/eco_cells.tcl))
$(eval $(call top_stage,5_4_eco,5_3_eco,$(TOP_TIMING) $(TOP_TT_TIMING) $(TOP_BUILD)/5_3_eco.spef flow/common/eco_route.tcl \
  flow/common/hold_report.tcl))

# Slew ECO on the routed database: buffer the loads of the nets near their
# slew limit (slew_eco.tcl), then route the touched nets alone with every
# other wire held, by the held route of B0 (held_route in b0.mk), at the
# thread count pinned for B0's top
TOP_SLEW_SCRIPTS = $(TOP_FLOW)/5_5_slew.tcl $(TOP_FLOW)/slew_eco.tcl flow/common/eco_route.tcl
$(TOP_BUILD)/5_5_slew.hash: $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco.spef $(TOP_SLEW_SCRIPTS) \
  $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/geometry.tcl $(TOP_TIMING) $(B0_HELD) FORCE
	$(call top_hash,$(TOP_SLEW_SCRIPTS) $(TOP_FLOW)/geometry.tcl)

$(TOP_BUILD)/5_5_slew/6_1_patch.odb: $(TOP_BUILD)/5_5_slew.hash
	$(call top_stage_run,5_5_slew)

$(TOP_BUILD)/5_5_slew.odb: $(TOP_BUILD)/5_5_slew/6_1_patch.odb
	@echo "== rpm_top 5_5_slew held route"
	$(call held_route,$(TOP_BUILD)/5_5_slew,$(TOP_FLOW),slew,$(TOP_GDS_LEFS),$(B0_ROUTE_THREADS_rpm_top))
	cp $(TOP_BUILD)/5_5_slew/6_final.odb $@

# The routed ECO round's detailed route takes about as long as the first
# one, since the router visits every net again, so it runs on request
# (TOP_ECO_ROUTE=1). The slew ECO's held route converges with keep-outs
# and each round starting from the wires of the round before (run 030),
# so 6_final reads it (TOP_SLEW_ECO=0 reads the Vt-swap ECO's database).
TOP_ECO_ROUTE ?= 0
TOP_SLEW_ECO ?= 1
TOP_FINAL_FROM = $(if $(filter 1,$(TOP_ECO_ROUTE)),5_4_eco,$(if $(filter 1,$(TOP_SLEW_ECO)),5_5_slew,5_3_eco))
$(eval $(call top_stage,6_final,$(TOP_FINAL_FROM),$(TOP_TIMING)))

$(TOP_BUILD)/5_3_eco.spef: $(TOP_BUILD)/5_3_eco.odb

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb

# Congestion map of the global route. The heat map is filled only in a GUI
# session, which stays open on an error, hence the time limit.
$(TOP_BUILD)/reports/congestion.csv: $(TOP_BUILD)/5_1_grt.odb $(TOP_FLOW)/5_1_congestion.tcl
	@mkdir -p $(@D) $(TOP_BUILD)/logs
	@echo "== rpm_top 5_1_congestion"
	@set -o pipefail; $(TOP_STAGE_ENV) TOP_HEATMAP=$@.new timeout 2400 \
	  openroad -gui -no_init -threads $(TOP_THREADS) $(TOP_FLOW)/5_1_congestion.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/5_1_congestion.log
	mv $@.new $@

# The figures leave out the gcells over the slices, whose abstracts block
# every layer up to M6, so that the map reads 100% there.
runs/img/rpm_top_congestion.png: $(TOP_BUILD)/reports/congestion.csv flow/slice/congestion_map.py
	@mkdir -p $(@D)
	boxes=$$(awk '/^u_slice[0-3] / {gsub(/[(),]/, " "); n++; printf " --skip-box %s,%s,%s,%s", $$3, $$4, $$5, $$6} \
	  END {if (n != 4) exit 1}' $(TOP_BUILD)/logs/2_2_macros.log) || { echo "FAIL: no four slice boxes"; exit 1; }; \
	python3 flow/slice/congestion_map.py $< $@ $$boxes

# Final timing at both corners with the extracted parasitics
$(TOP_BUILD)/6_report.log: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/6_report.tcl $(TOP_FLOW)/settings.tcl $(TOP_TIMING)
	$(call top_stage_run,6_report)
	cp $(TOP_BUILD)/logs/6_report.log $@

# Stream the GDS with KLayout, merging the routed slice. The kit ships no
# layout for the fakeregfile, whose cells stay empty under GDS_ALLOW_EMPTY.
# The layer map finds its LEF files relative to the DEF, so the technology
# file is written beside it.
TOP_GDS_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(STDCELL_LEFS) $(TOP_SRAM_LEFS) $(TOP_SLICE_LEF)
TOP_GDS_IN = $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(TOP_SLICE_GDS)

$(TOP_BUILD)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_BUILD)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/klayout.lyt $(TOP_SLICE_GDS)
	@echo "== rpm_top 6_gds"
	@set -o pipefail; GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=rpm_top \
	  -rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_GDS_IN)" -rd seal_file= \
	  -rd out_file=$(TOP_BUILD)/6_final.new.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/logs/6_gds.log
	@if grep -iE 'warning.*via|not found|unknown' $(TOP_BUILD)/logs/6_gds.log; then \
	  echo "FAIL: the stream lost shapes"; exit 1; fi
	mv $(TOP_BUILD)/6_final.new.gds $@

.PHONY: route-top
route-top: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_report.log

# Layout pictures of the placed and the routed top
define top_image
runs/img/rpm_top_$(1).png: $(TOP_BUILD)/$(2).odb $(TOP_FLOW)/image.tcl
	@mkdir -p $$(@D)
	@echo "== image of $(2).odb"
	@$(TOP_STAGE_ENV) TOP_IMAGE_DB=$$< TOP_IMAGE=$$@ $$(TOP_OPENROAD) $(TOP_FLOW)/image.tcl
endef
$(eval $(call top_image,placed,3_4_stitch))
$(eval $(call top_image,routed,6_final))

.PHONY: images-top
images-top: runs/img/rpm_top_placed.png runs/img/rpm_top_routed.png runs/img/rpm_top_congestion.png

# Early sign-off: the slice on its placed database, the top on its netlist.
# CI sets EARLY_JOBS to cap the cores of each run.
EARLY_JOBS ?=
EARLY_CORES = $(if $(EARLY_JOBS),-j $(EARLY_JOBS))

.PHONY: early-slice early-top
early-slice: build/rpm_slice/3_4_stitch.odb
	signoff run signoff/rpm_slice.toml --early $< $(EARLY_CORES) --out build/signoff_early_rpm_slice

early-top: $(TOP_BUILD)/1_synth.v
	signoff run signoff/rpm_top.toml --early $< $(EARLY_CORES) --out build/signoff_early_rpm_top

# Build the top a second time to global route and compare every stage
# with the first build. The bad input compares two different stages.
TOP_REPEAT_BUILD ?= $(TOP_BUILD)_repeat
TOP_REPEAT_STAGES = 2_1_floorplan 2_2_macros 2_3_pins 2_4_pdn 2_5_scan 3_1_gpl 3_2_spares 3_3_dpl \
  3_4_stitch 4_1_cts 4_2_repair 4_3_clock 5_1_grt

.PHONY: repeat-top repeat-top-negative
repeat-top: $(TOP_BUILD)/5_1_grt.odb
	$(MAKE) --no-print-directory TOP_BUILD=$(TOP_REPEAT_BUILD) $(TOP_REPEAT_BUILD)/5_1_grt.odb
	scripts/compare_builds.sh $(TOP_BUILD) $(TOP_REPEAT_BUILD) $(TOP_REPEAT_STAGES)

repeat-top-negative: $(TOP_BUILD)/3_3_dpl.odb $(TOP_BUILD)/3_4_stitch.odb
	@mkdir -p $(TOP_BUILD)/repeat_negative
	cp $(TOP_BUILD)/3_4_stitch.odb $(TOP_BUILD)/repeat_negative/3_3_dpl.odb
	@if scripts/compare_builds.sh $(TOP_BUILD) $(TOP_BUILD)/repeat_negative 3_3_dpl; then \
	  echo "FAIL: the comparison passed two different databases"; exit 1; fi
	@echo "PASS: the comparison fails on two different databases"

# Two complete builds of one commit, compared output by output: every stage's
# database, the final DEF, netlist, LEF and timing models byte for byte, the
# GDS and SPEF without their dates (scripts/compare_outputs.py). Name the
# other build's level folder, for example a clean checkout's, with
# SECOND_SLICE_BUILD or SECOND_TOP_BUILD.
SLICE_OUTPUTS = 1_synth.odb $(addsuffix .odb,$(SLICE_STAGES) 4_1_cts 4_2_repair 5_1_grt 5_2_route \
  5_3_eco 6_final) 6_final.def 6_final.v 6_final.spef 6_final.gds rpm_slice.lef $(foreach corner,SS TT FF,rpm_slice_$(corner).lib)
TOP_OUTPUTS = 1_synth.v 1_synth.odb $(addsuffix .odb,$(TOP_REPEAT_STAGES) 5_2_route 5_3_eco 5_5_slew 6_final) \
  6_final.def 6_final.v 6_final.spef 6_final.gds rpm_top.lef $(foreach corner,SS TT FF,rpm_top_$(corner).lib)

.PHONY: compare-slice-builds compare-top-builds
compare-slice-builds:
	@test -n "$(SECOND_SLICE_BUILD)" || { echo "FAIL: set SECOND_SLICE_BUILD to the other build's slice folder"; exit 1; }
	python3 scripts/compare_outputs.py $(SLICE_BUILD) $(SECOND_SLICE_BUILD) $(SLICE_OUTPUTS)

compare-top-builds:
	@test -n "$(SECOND_TOP_BUILD)" || { echo "FAIL: set SECOND_TOP_BUILD to the other build's top folder"; exit 1; }
	python3 scripts/compare_outputs.py $(TOP_BUILD) $(SECOND_TOP_BUILD) $(TOP_OUTPUTS)
