include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
FLOW_PARTITIONS := sce_slice sce_merge

# The placer and router give other results on another thread count, so each level's is fixed.
LAYOUT_THREADS := 4

# LIBRARIES
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS := LVT RVT SLVT
SYNTH_LIBERTY := $(foreach vt,$(SYNTH_VTS), \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# LAYOUT VIEWS
# Read by the floorplan check on a DEF and by the pictures.
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(foreach tag,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(ASAP7_LEF_DIR)/fakeram7_256x32.lef

# DFFHQx4 has no scan twin. Synthesis also keeps off the scan flops and clock gates, which only the
# scan swap and the RTL's own wrappers place.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(LAYOUT_DONT_USE) SDF*

# RTL
sce_slice_RTL ?= rtl/sce_pkg.sv rtl/sce_clock_gate.sv rtl/sce_sram_256x32.sv $(sort $(wildcard rtl/sce_slice*.sv))
sce_merge_RTL ?= rtl/sce_pkg.sv rtl/sce_clock_gate.sv rtl/sce_sram_256x32.sv $(sort $(wildcard rtl/sce_merge*.sv))

# The write-slot arbiter keeps its boundary for the room reserved around it and for the B0 change.
sce_slice_KEEP :=
sce_merge_KEEP := sce_merge_write_arbiter

FLOOR_PLAN_STEPS := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc
PLACE_STEPS := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place 3_place.sdc
CTS_STEPS := 4_1_cts 4_cts
GRT_STEPS := 5_1_grt
ROUTE_STEPS := 5_2_route 5_3_fillcell 5_route 5_route.sdc 6_1_fill 6_1_fill.sdc 6_final.sdc 6_report gds

STAGE_HOOKS := flow/scan_swap.tcl flow/scan_stitch.tcl flow/pdn.tcl flow/fastroute.tcl flow/post_cts.tcl flow/check_constraints.tcl flow/check_macros.tcl flow/check_supply.tcl flow/route_slew.tcl flow/stamp.sh
REPORT_SCRIPTS := flow/cell_counts.tcl flow/report_place.tcl flow/check_constraints.tcl flow/check_supply.tcl

.PHONY: FORCE
FORCE:

# GATE-LEVEL MODELS
# The kit models its cells at RVT only. The LVT and SLVT copies differ from them in their names alone.
ASAP7_VERILOG_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
CELL_MODELS := $(BUILD_DIR)/cell_models/cells.f
MACRO_MODELS := tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v

$(CELL_MODELS): flow/flow.mk
	@mkdir -p $(@D)
	rm -f $@.tmp
	for name in $(CELL_MODEL_FILES); do for vt in R L SL; do \
	    sed -E 's/(_ASAP7_75t_)R\b/\1'$$vt'/g' $(ASAP7_VERILOG_DIR)/asap7sc7p5t_$$name.v > $(@D)/$${vt}_$$name.v || exit 1; \
	    echo $(abspath $(@D))/$${vt}_$$name.v >> $@.tmp; \
	done; done
	mv $@.tmp $@

# SCAN SHIFT
# $(call scan_shift,TOP,CHAINS,NETLISTS,RECORD,LOG) passes only if every chain of the record shifts.
scan_shift = status=0; \
    $(SIMULATE_NETLIST) -f $(CELL_MODELS) $(MACRO_MODELS) $(3) tests/scan/scan_tb.sv --top scan_tb \
    -DSCAN_DUT=$(1) -DSCAN_CHAINS=$(2) +chains=$(4) > $(5) 2>&1 || status=$$?; \
    grep '^scan:' $(5); test $$status -eq 0 && grep -q '^scan: all $(2) chains shift' $(5) || (tail -3 $(5); exit 1)

# RESET CHECK
# $(call reset_check,LEVEL,NETLISTS,LOG) passes only if every control output of the level is known after reset.
reset_check = status=0; \
    $(SIMULATE_NETLIST) -f $(CELL_MODELS) $(MACRO_MODELS) rtl/sce_pkg.sv $(2) tests/reset/reset_tb.sv --top reset_tb \
    -DRESET_$(1) > $(3) 2>&1 || status=$$?; \
    grep '^reset:' $(3); test $$status -eq 0 && grep -q '^reset: $(1) all [0-9]* control outputs known' $(3) || (tail -3 $(3); exit 1)

# PARTITION FLOW
# Each stage has a stamp of its inputs' content, and its result depends on that stamp alone.
define partition_flow
$(1)_DIR := $(BUILD_DIR)/$(1)
$(1)_RESULTS := $$($(1)_DIR)/results/asap7/$(1)/base
$(1)_FLOW_FILES := flow/flow.mk flow/$(1)/config.mk $(filter-out flow/$(1)/eco%,$(wildcard flow/$(1)/*.tcl)) $(STAGE_HOOKS) tools/tools.mk
$(1)_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $$($(1)_DIR)) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

$$($(1)_DIR)/stamps/synth.sha: FORCE
	@flow/stamp.sh $$@ "$(TOOL_VERSIONS) $(SYNTH_EFFORT) $$($(1)_KEEP)" $$($(1)_RTL) constraints/$(1).sdc $(SYNTH_SCRIPT) $(SYNTH_LIBERTY)

$$($(1)_DIR)/synth/$(1).v: $$($(1)_DIR)/stamps/synth.sha
	@mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_RTL="$$($(1)_RTL)" SYNTH_SDC=constraints/$(1).sdc SYNTH_KEEP_MODULES="$$($(1)_KEEP)" \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SIGNOFF_SDC_DIR=/opt/signoff \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTHESIZE) > $$(@D)/synth.log 2>&1 || (tail -30 $$(@D)/synth.log; exit 1)

$$($(1)_DIR)/stamps/netlist.sha: $$($(1)_DIR)/synth/$(1).v FORCE
	@flow/stamp.sh $$@ "$(TOOL_VERSIONS) threads $(LAYOUT_THREADS)" $$< constraints/$(1).sdc $$($(1)_FLOW_FILES)

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_DIR)/stamps/netlist.sha
	@mkdir -p $$(@D)
	cp $$($(1)_DIR)/synth/$(1).v $$(@D)/1_2_yosys.v
	cp constraints/$(1).sdc $$(@D)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth

$$($(1)_DIR)/stamps/floorplan.sha: $$($(1)_RESULTS)/1_synth.odb FORCE
	@flow/stamp.sh $$@ "$(TOOL_VERSIONS)" $$< $$($(1)_FLOW_FILES)

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan.sha
	for step in $(FLOOR_PLAN_STEPS); do $$($(1)_ORFS) do-$$$$step || exit 1; done

$$($(1)_DIR)/stamps/place.sha: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	@flow/stamp.sh $$@ "$(TOOL_VERSIONS)" $$< $$($(1)_FLOW_FILES)

$$($(1)_RESULTS)/3_place.odb: $$($(1)_DIR)/stamps/place.sha
	for step in $(PLACE_STEPS); do $$($(1)_ORFS) do-$$$$step || exit 1; done

$$($(1)_DIR)/stamps/cts.sha: $$($(1)_RESULTS)/3_place.odb FORCE
	@flow/stamp.sh $$@ "$(TOOL_VERSIONS)" $$< $$($(1)_FLOW_FILES)

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_DIR)/stamps/cts.sha
	for step in $(CTS_STEPS); do $$($(1)_ORFS) do-$$$$step || exit 1; done

$$($(1)_DIR)/stamps/grt.sha: $$($(1)_RESULTS)/4_cts.odb FORCE
	@flow/stamp.sh $$@ "$(TOOL_VERSIONS)" $$< $$($(1)_FLOW_FILES)

# The router writes a congestion report only where it finds overflow, so the old ones go first.
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_DIR)/stamps/grt.sha
	rm -f $$($(1)_DIR)/reports/asap7/$(1)/base/congestion*.rpt
	for step in $(GRT_STEPS); do $$($(1)_ORFS) do-$$$$step || exit 1; done

$$($(1)_DIR)/stamps/route.sha: $$($(1)_RESULTS)/5_1_grt.odb FORCE
	@flow/stamp.sh $$@ "$(TOOL_VERSIONS)" $$< $$($(1)_FLOW_FILES)

$$($(1)_RESULTS)/6_final.odb: $$($(1)_DIR)/stamps/route.sha
	for step in $(ROUTE_STEPS); do $$($(1)_ORFS) do-$$$$step || exit 1; done

# EQUIVALENCE
# The placed netlist, with its scan flops and repair buffers, against the RTL.
$$($(1)_DIR)/equivalence/$(1).v: $$($(1)_RESULTS)/3_place.odb flow/write_netlist.tcl
	@mkdir -p $$(@D)
	ODB=$$< NETLIST=$$@ $(PNR_RUN) flow/write_netlist.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)

.PHONY: $(1)-equivalence
$(1)-equivalence: $$($(1)_DIR)/equivalence/$(1).v
	EQ_LIBERTY="$(SYNTH_LIBERTY)" EQ_THREADS=$(EQ_THREADS) \
	$(EQUIVALENCE) $(1) $$< $$($(1)_DIR)/synth/stages $$($(1)_DIR)/equivalence/run $$($(1)_RTL)

# FLOORPLAN CHECK
.PHONY: $(1)-check-floorplan
$(1)-check-floorplan: $$($(1)_RESULTS)/3_place.odb
	ODB=$$< CONFIG=flow/$(1)/config.mk LEVEL=$(1) $(PNR_RUN) flow/check_floorplan.tcl

# SCAN SHIFT
# The netlist is written from the stitched placement, and the record is the one the stitch wrote.
$$($(1)_DIR)/scan/chains.txt: $$($(1)_RESULTS)/3_place.odb
	@mkdir -p $$(@D)
	cp $$($(1)_DIR)/reports/asap7/$(1)/base/scan_chains.txt $$@

$$($(1)_DIR)/scan/$(1).v: $$($(1)_RESULTS)/3_place.odb $$($(1)_DIR)/scan/chains.txt tests/scan/netlist.tcl
	ODB=$$< RECORD=$$($(1)_DIR)/scan/chains.txt NETLIST=$$@ $(PNR_RUN) tests/scan/netlist.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)

.PHONY: $(1)-scan-shift
$(1)-scan-shift: $$($(1)_DIR)/scan/$(1).v $$($(1)_DIR)/scan/chains.txt $(CELL_MODELS) tests/scan/scan_tb.sv
	$$(call scan_shift,$(1),4,$$<,$$($(1)_DIR)/scan/chains.txt,$$($(1)_DIR)/scan/shift.log)

# RESET CHECK
# The placed netlist of the scan shift test by default. Setting $(1)_RESET_NETLISTS runs the check on
# another, such as the routed 6_final.v.
$(1)_RESET_NETLISTS ?= $$($(1)_DIR)/scan/$(1).v

.PHONY: $(1)-reset-check
$(1)-reset-check: $$($(1)_RESET_NETLISTS) $(CELL_MODELS) tests/reset/reset_tb.sv
	@mkdir -p $$($(1)_DIR)/reset
	$$(call reset_check,$(1),$$($(1)_RESET_NETLISTS),$$($(1)_DIR)/reset/reset.log)

$$($(1)_DIR)/stamps/synth_report.sha: $$($(1)_RESULTS)/1_synth.odb FORCE
	@flow/stamp.sh $$@ "$(TOOL_VERSIONS)" $$< flow/cell_counts.tcl

$$($(1)_DIR)/stamps/place_report.sha: $$($(1)_RESULTS)/3_place.odb FORCE
	@flow/stamp.sh $$@ "$(TOOL_VERSIONS)" $$< constraints/$(1).sdc $(REPORT_SCRIPTS)

$$($(1)_DIR)/reports/synth_cells.csv: $$($(1)_DIR)/stamps/synth_report.sha
	@mkdir -p $$(@D)
	ODB=$$($(1)_RESULTS)/1_synth.odb LEVEL=$(1) STAGE=synth $(PNR_RUN) flow/cell_counts.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
	grep '^count,' $$@.log | cut -d, -f2- > $$@

$$($(1)_DIR)/reports/place_cells.csv: $$($(1)_DIR)/stamps/place_report.sha
	@mkdir -p $$(@D)
	ODB=$$($(1)_RESULTS)/3_place.odb LEVEL=$(1) STAGE=place $(PNR_RUN) flow/cell_counts.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
	grep '^count,' $$@.log | cut -d, -f2- > $$@

$$($(1)_DIR)/reports/place.txt: $$($(1)_DIR)/stamps/place_report.sha
	@mkdir -p $$(@D)
	ODB=$$($(1)_RESULTS)/3_place.odb SDC=constraints/$(1).sdc LIBERTY="$(SYNTH_LIBERTY)" LEVEL=$(1) DEF=$$($(1)_DIR)/reports/3_place.def \
	RC_SCRIPT=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	$(PNR_RUN) flow/report_place.tcl > $$@.log 2>&1 || (tail -40 $$@.log; exit 1)
	mv $$@.log $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route
$(1)-synth: $$($(1)_DIR)/reports/synth_cells.csv
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place: $$($(1)_DIR)/reports/place.txt $$($(1)_DIR)/reports/synth_cells.csv $$($(1)_DIR)/reports/place_cells.csv
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_DIR)/signoff/final.def

# SIGN-OFF INPUTS
# The sign-off command reads the routed layout as DEF, with the GDS and the synthesized netlist beside it.
$$($(1)_DIR)/signoff/final.def: $$($(1)_RESULTS)/6_final.odb flow/write_def.tcl
	@mkdir -p $$(@D)
	ODB=$$< DEF=$$@ $(PNR_RUN) flow/write_def.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_DIR)/signoff/final.gds

$$($(1)_DIR)/signoff/final.gds: $$($(1)_DIR)/signoff/final.def ;
endef

$(foreach partition,$(FLOW_PARTITIONS),$(eval $(call partition_flow,$(partition))))

# A config that lets the slice route on M6 must be refused.
.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(sce_slice_RESULTS)/3_place.odb
	@mkdir -p $(sce_slice_DIR)/selftest
	sed 's/^\(export MAX_ROUTING_LAYER *= *\).*/\1M6/' flow/sce_slice/config.mk > $(sce_slice_DIR)/selftest/config.mk
	@if ODB=$< CONFIG=$(sce_slice_DIR)/selftest/config.mk LEVEL=sce_slice \
	    $(PNR_RUN) flow/check_floorplan.tcl > $(sce_slice_DIR)/selftest/check.log 2>&1; then \
	    cat $(sce_slice_DIR)/selftest/check.log; echo "floorplan check: an M6 config passed"; exit 1; \
	fi
	@grep '^MISS max_routing_layer' $(sce_slice_DIR)/selftest/check.log || \
	    (cat $(sce_slice_DIR)/selftest/check.log; echo "floorplan check: failed, but not on the routing layer"; exit 1)
	@echo "floorplan check: M6 config refused as it should be"
	@if ODB=$< CONFIG=flow/sce_slice/config.mk LEVEL=sce_slice SLVT_LIMIT=0 \
	    $(PNR_RUN) flow/check_floorplan.tcl > $(sce_slice_DIR)/selftest/slvt.log 2>&1; then \
	    cat $(sce_slice_DIR)/selftest/slvt.log; echo "floorplan check: an SLVT share over its limit passed"; exit 1; \
	fi
	@grep '^MISS slvt_share' $(sce_slice_DIR)/selftest/slvt.log || \
	    (cat $(sce_slice_DIR)/selftest/slvt.log; echo "floorplan check: failed, but not on the SLVT share"; exit 1)
	@echo "floorplan check: SLVT share over a limit of 0% refused as it should be"

# A slice netlist with two links of chain 1 swapped must fail the shift test on that chain alone.
.PHONY: scan-shift-selftest
scan-shift-selftest: $(sce_slice_RESULTS)/3_place.odb $(sce_slice_DIR)/scan/chains.txt $(CELL_MODELS) tests/scan/scan_tb.sv tests/scan/break_chain.tcl
	@mkdir -p $(sce_slice_DIR)/scan/selftest
	ODB=$< CHAIN=1 NETLIST=$(sce_slice_DIR)/scan/selftest/sce_slice.v $(PNR_RUN) tests/scan/break_chain.tcl \
	    > $(sce_slice_DIR)/scan/selftest/break.log 2>&1 || (tail -20 $(sce_slice_DIR)/scan/selftest/break.log; exit 1)
	@if $(call scan_shift,sce_slice,4,$(sce_slice_DIR)/scan/selftest/sce_slice.v,$(sce_slice_DIR)/scan/chains.txt,$(sce_slice_DIR)/scan/selftest/shift.log); then \
	    echo "scan shift: the broken chain passed"; exit 1; \
	fi
	@grep '^scan: chain 1 mismatch' $(sce_slice_DIR)/scan/selftest/shift.log
	@grep -q 'scan: 1 of 4 chains fail' $(sce_slice_DIR)/scan/selftest/shift.log || \
	    (grep 'scan:' $(sce_slice_DIR)/scan/selftest/shift.log; echo "scan shift: failed, but not on chain 1 alone"; exit 1)
	@echo "scan shift: the broken chain was caught"

# A slice netlist whose res_valid[0] flop has lost its reset must fail the reset check on that output alone.
RESET_SELFTEST_DIR := $(sce_slice_DIR)/reset/selftest

.PHONY: reset-check-selftest
reset-check-selftest: $(sce_slice_RESULTS)/3_place.odb $(CELL_MODELS) tests/reset/reset_tb.sv tests/reset/break_reset.tcl
	@mkdir -p $(RESET_SELFTEST_DIR)
	ODB=$< OUTPUT='res_valid[0]' NETLIST=$(RESET_SELFTEST_DIR)/sce_slice.v $(PNR_RUN) tests/reset/break_reset.tcl \
	    > $(RESET_SELFTEST_DIR)/break.log 2>&1 || (tail -20 $(RESET_SELFTEST_DIR)/break.log; exit 1)
	@grep '^break reset:' $(RESET_SELFTEST_DIR)/break.log
	@if $(call reset_check,sce_slice,$(RESET_SELFTEST_DIR)/sce_slice.v,$(RESET_SELFTEST_DIR)/reset.log); then \
	    echo "reset check: the broken netlist passed"; exit 1; \
	fi
	@grep -q '^reset: sce_slice res_valid\[0\] unknown in cycle' $(RESET_SELFTEST_DIR)/reset.log && \
	    grep -q 'reset: sce_slice 1 of [0-9]* control outputs unknown after reset' $(RESET_SELFTEST_DIR)/reset.log || \
	    (echo "reset check: failed, but not on res_valid[0] alone"; exit 1)
	@echo "reset check: the flop without reset was caught"

# PICTURES
# Drawn by openroad from DEF. The congestion map is openroad's own global route of the merge unit after the
# router's repairs, binned by flow/congestion_map.py.
FIGURES := doc/figures
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(PNR_THREADS) flow/picture.tcl < /dev/null

$(sce_merge_DIR)/reports/5_1_grt.def: $(sce_merge_RESULTS)/5_1_grt.odb flow/write_def.tcl
	ODB=$< DEF=$@ $(PNR_RUN) flow/write_def.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

# report_place.tcl writes the placed DEF beside the report.
$(FIGURES)/%_place.png: $(BUILD_DIR)/%/reports/place.txt flow/picture.tcl
	@mkdir -p $(@D) && rm -f $@
	LEFS="$(LAYOUT_LEFS)" DEF=$(BUILD_DIR)/$*/reports/3_place.def IMAGE=$@ VIEW=place RESOLUTION=0.5 $(PICTURE) > $(BUILD_DIR)/$*/reports/picture_place.log 2>&1
	@test -s $@ || (tail -20 $(BUILD_DIR)/$*/reports/picture_place.log; exit 1)

# The map's route takes the partitions' layer adjustments, the merge unit's layers and the platform's lowest clock layer.
$(FIGURES)/sce_merge_congestion.png: $(sce_merge_DIR)/reports/5_1_grt.def flow/picture.tcl flow/fastroute.tcl flow/congestion_map.py
	@mkdir -p $(@D) && rm -f $@
	LEFS="$(LAYOUT_LEFS)" DEF=$< TABLE=$(sce_merge_DIR)/reports/congestion.csv VIEW=congestion FASTROUTE_TCL=flow/fastroute.tcl \
	$(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(name)=$(shell sed -n 's/^export $(name) *= *//p' flow/sce_merge/config.mk)) \
	MIN_CLK_ROUTING_LAYER=M4 $(PICTURE) > $(sce_merge_DIR)/reports/picture_congestion.log 2>&1
	python3 flow/congestion_map.py $(sce_merge_DIR)/reports/congestion.csv $@

.PHONY: figures
figures: $(FIGURES)/sce_slice_place.png $(FIGURES)/sce_merge_place.png $(FIGURES)/sce_merge_congestion.png

# CI
# The slice through placement, with the checks that the stage hooks make.
.PHONY: ci-slice-place ci-slice-equivalence ci-floorplan ci-scan
ci-slice-place: sce_slice-place
ci-slice-equivalence: sce_slice-equivalence
ci-floorplan: sce_slice-check-floorplan sce_merge-check-floorplan sce_top-check-floorplan check-floorplan-selftest
ci-scan: sce_slice-scan-shift scan-shift-selftest
