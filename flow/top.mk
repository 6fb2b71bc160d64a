# TOP LEVEL
sce_top_DIR := $(BUILD_DIR)/sce_top
sce_top_RESULTS := $(sce_top_DIR)/results/asap7/sce_top/base
sce_top_KEEP :=
sce_top_RTL ?= rtl/sce_pkg.sv rtl/sce_clock_gate.sv rtl/sce_sram_256x64.sv $(sort $(wildcard rtl/sce_top*.sv))
sce_top_FLOW_FILES := flow/flow.mk flow/top.mk flow/sce_top/config.mk $(wildcard flow/sce_top/*.tcl) $(wildcard flow/*.tcl) tools/tools.mk

# PARTITION VIEWS
# Each partition's LEF and its Liberty at the three corners, written from its routed database with its
# extracted parasitics. VIEW_STAGE=place writes them from the placed database, which lets the top be
# placed without routing the partitions first.
VIEW_STAGE ?= final
VIEW_ODB = $($(1)_RESULTS)/$(if $(filter place,$(VIEW_STAGE)),3_place,6_final).odb
VIEW_SPEF = $(if $(filter place,$(VIEW_STAGE)),,$($(1)_RESULTS)/6_final.spef)
TOP_PARTITIONS := sce_slice sce_merge
TOP_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_LIBERTY_slow := $(SYNTH_LIBERTY)
VIEW_LIBERTY_typical := $(subst _SS_,_TT_,$(SYNTH_LIBERTY))
VIEW_LIBERTY_fast := $(subst _SS_,_FF_,$(SYNTH_LIBERTY))

define partition_view
$(BUILD_DIR)/$(1)/views/$(1)_$(2).lib: $(call VIEW_ODB,$(1)) flow/sce_top/views.tcl constraints/$(1).sdc
	@mkdir -p $$(@D)
	ODB=$$< SPEF="$(call VIEW_SPEF,$(1))" SDC=constraints/$(1).sdc LIBERTY="$$(VIEW_LIBERTY_$(2))" LEVEL=$(1) CORNER=$(2) OUT=$$(@D) \
	WRITE_LEF=$(if $(filter slow,$(2)),1,0) RC_SCRIPT=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	$(PNR_RUN) flow/sce_top/views.tcl > $$(@D)/$(1)_$(2).log 2>&1 || (tail -30 $$(@D)/$(1)_$(2).log; exit 1)
endef

VIEW_CORNERS := slow typical fast
$(foreach partition,$(TOP_PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call partition_view,$(partition),$(corner)))))
$(foreach partition,$(TOP_PARTITIONS),$(eval $(BUILD_DIR)/$(partition)/views/$(partition).lef: $(BUILD_DIR)/$(partition)/views/$(partition)_slow.lib))

PARTITION_LEFS := $(foreach partition,$(TOP_PARTITIONS),$(BUILD_DIR)/$(partition)/views/$(partition).lef)
PARTITION_LIBS := $(foreach partition,$(TOP_PARTITIONS),$(BUILD_DIR)/$(partition)/views/$(partition)_slow.lib)
PARTITION_FAST_LIBS := $(foreach partition,$(TOP_PARTITIONS),$(BUILD_DIR)/$(partition)/views/$(partition)_fast.lib)
PARTITION_GDS := $(foreach partition,$(TOP_PARTITIONS),$(BUILD_DIR)/$(partition)/signoff/final.gds)
PARTITION_VIEW_FILES := $(PARTITION_LEFS) $(foreach partition,$(TOP_PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(partition)/views/$(partition)_$(corner).lib))
TOP_LIBERTY := $(filter-out %fakeram7_256x32.lib,$(SYNTH_LIBERTY)) $(TOP_LIB_DIR)/fakeram_256x64.lib $(PARTITION_LIBS)

# The timing model writer drops the full adder's arc from CON to SN, which the top's own adders put on
# the worst path from egress_tready (its model read 10.6 ps less setup than flat timing), so the top's
# own logic is built without full adder cells.
TOP_LAYOUT_DONT_USE := $(LAYOUT_DONT_USE) FAx1_ASAP7*
TOP_SYNTH_DONT_USE := $(SYNTH_DONT_USE) FAx1_ASAP7*

TOP_LAYOUT_THREADS := 8
sce_top_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/sce_top/config.mk) WORK_HOME=$(abspath $(sce_top_DIR)) \
    PARTITION_LEFS="$(abspath $(PARTITION_LEFS))" PARTITION_LIBS="$(abspath $(PARTITION_LIBS))" \
    PARTITION_FAST_LIBS="$(abspath $(PARTITION_FAST_LIBS))" PARTITION_GDS="$(abspath $(PARTITION_GDS))" \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOP_LAYOUT_THREADS) DONT_USE_CELLS="$(TOP_LAYOUT_DONT_USE)" \
    CTS_ARGS="$(TOP_CTS_ARGS)"

# SYNTHESIS
# The partitions are cells of their slow Liberty here, so the top's netlist holds only its own logic.
$(sce_top_DIR)/stamps/synth.sha: $(PARTITION_VIEW_FILES) FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS) $(SYNTH_EFFORT) $(sce_top_KEEP) $(TOP_SYNTH_DONT_USE)" $(sce_top_RTL) constraints/sce_top.sdc $(SYNTH_SCRIPT) $(TOP_LIBERTY)

$(sce_top_DIR)/synth/sce_top.v: $(sce_top_DIR)/stamps/synth.sha
	@mkdir -p $(@D)
	SYNTH_TOP=sce_top SYNTH_OUT=$(@D) SYNTH_RTL="$(sce_top_RTL)" SYNTH_SDC=constraints/sce_top.sdc SYNTH_KEEP_MODULES="$(sce_top_KEEP)" \
	SYNTH_LIBERTY="$(TOP_LIBERTY)" SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" SIGNOFF_SDC_DIR=/opt/signoff \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)

# LAYOUT
$(sce_top_DIR)/stamps/netlist.sha: $(sce_top_DIR)/synth/sce_top.v FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS) threads $(TOP_LAYOUT_THREADS)" $< constraints/sce_top.sdc $(sce_top_FLOW_FILES) $(PARTITION_VIEW_FILES)

$(sce_top_RESULTS)/1_synth.odb: $(sce_top_DIR)/stamps/netlist.sha
	@mkdir -p $(@D)
	cp $(sce_top_DIR)/synth/sce_top.v $(@D)/1_2_yosys.v
	cp constraints/sce_top.sdc $(@D)/1_2_yosys.sdc
	$(sce_top_ORFS) do-1_synth

$(sce_top_DIR)/stamps/floorplan.sha: $(sce_top_RESULTS)/1_synth.odb FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" $< $(sce_top_FLOW_FILES)

$(sce_top_RESULTS)/2_floorplan.odb: $(sce_top_DIR)/stamps/floorplan.sha
	for step in $(FLOOR_PLAN_STEPS); do $(sce_top_ORFS) do-$$step || exit 1; done

$(sce_top_DIR)/stamps/place.sha: $(sce_top_RESULTS)/2_floorplan.odb FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" $< $(sce_top_FLOW_FILES)

$(sce_top_RESULTS)/3_place.odb: $(sce_top_DIR)/stamps/place.sha
	for step in $(PLACE_STEPS); do $(sce_top_ORFS) do-$$step || exit 1; done

$(sce_top_DIR)/stamps/cts.sha: $(sce_top_RESULTS)/3_place.odb FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" $< $(sce_top_FLOW_FILES)

$(sce_top_RESULTS)/4_cts.odb: $(sce_top_DIR)/stamps/cts.sha
	for step in $(CTS_STEPS); do $(sce_top_ORFS) do-$$step || exit 1; done

$(sce_top_DIR)/stamps/grt.sha: $(sce_top_RESULTS)/4_cts.odb FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" $< $(sce_top_FLOW_FILES)

$(sce_top_RESULTS)/5_1_grt.odb: $(sce_top_DIR)/stamps/grt.sha
	rm -f $(sce_top_DIR)/reports/asap7/sce_top/base/congestion*.rpt
	for step in $(GRT_STEPS); do $(sce_top_ORFS) do-$$step || exit 1; done

# The GDS merge takes the partitions' own GDS, so a new partition layout reroutes nothing but is merged again.
$(sce_top_DIR)/stamps/route.sha: $(sce_top_RESULTS)/5_1_grt.odb FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" $< $(sce_top_FLOW_FILES) $(PARTITION_GDS)

$(sce_top_RESULTS)/6_final.odb: $(sce_top_DIR)/stamps/route.sha
	for step in $(ROUTE_STEPS); do $(sce_top_ORFS) do-$$step || exit 1; done

$(sce_top_DIR)/signoff/final.def: $(sce_top_RESULTS)/6_final.odb flow/write_def.tcl
	@mkdir -p $(@D)
	ODB=$< DEF=$@ $(PNR_RUN) flow/write_def.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	cp $(sce_top_RESULTS)/6_final.gds $(sce_top_DIR)/signoff/final.gds

.PHONY: sce_top-cts sce_top-grt sce_top-route
sce_top-cts: $(sce_top_RESULTS)/4_cts.odb
sce_top-grt: $(sce_top_RESULTS)/5_1_grt.odb
sce_top-route: $(sce_top_DIR)/signoff/final.def

# REPORTS
$(sce_top_DIR)/reports/place.txt: $(sce_top_RESULTS)/3_place.odb flow/report_place.tcl constraints/sce_top.sdc
	@mkdir -p $(@D)
	ODB=$< SDC=constraints/sce_top.sdc LIBERTY="$(TOP_LIBERTY)" LEVEL=sce_top DEF=$(sce_top_DIR)/reports/3_place.def \
	RC_SCRIPT=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	$(PNR_RUN) flow/report_place.tcl > $@.log 2>&1 || (tail -40 $@.log; exit 1)
	mv $@.log $@

.PHONY: sce_top-views sce_top-synth sce_top-floorplan sce_top-place
sce_top-views: $(PARTITION_VIEW_FILES)
sce_top-synth: $(sce_top_DIR)/synth/sce_top.v
sce_top-floorplan: $(sce_top_RESULTS)/2_floorplan.odb
sce_top-place: $(sce_top_DIR)/reports/place.txt

# SCAN SHIFT
# The top's netlist runs with the partitions' own, so that all 24 chains shift from the top's ports. Slice s
# holds chains 4s to 4s+3 and the merge unit 16 to 19.
$(sce_top_DIR)/scan/sce_top.v: $(sce_top_RESULTS)/3_place.odb tests/scan/netlist.tcl
	@mkdir -p $(@D)
	ODB=$< RECORD=$(sce_top_DIR)/reports/asap7/sce_top/base/scan_chains.txt NETLIST=$@ \
	$(PNR_RUN) tests/scan/netlist.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

$(sce_top_DIR)/scan/chains.txt: $(sce_top_RESULTS)/3_place.odb $(foreach partition,$(TOP_PARTITIONS),$(BUILD_DIR)/$(partition)/scan/chains.txt)
	@mkdir -p $(@D)
	for slice in 0 1 2 3; do awk -v offset=$$((4 * slice)) '{ $$2 += offset; print }' $(sce_slice_DIR)/scan/chains.txt; done > $@
	awk '{ $$2 += 16; print }' $(sce_merge_DIR)/scan/chains.txt >> $@
	cat $(sce_top_DIR)/reports/asap7/sce_top/base/scan_chains.txt >> $@

SCAN_TOP_NETLISTS := $(sce_top_DIR)/scan/sce_top.v $(foreach partition,$(TOP_PARTITIONS),$(BUILD_DIR)/$(partition)/scan/$(partition).v)

.PHONY: sce_top-scan-shift scan-shift
sce_top-scan-shift: $(SCAN_TOP_NETLISTS) $(sce_top_DIR)/scan/chains.txt $(CELL_MODELS) tests/scan/scan_tb.sv
	$(call scan_shift,sce_top,24,$(SCAN_TOP_NETLISTS),$(sce_top_DIR)/scan/chains.txt,$(sce_top_DIR)/scan/shift.log)

scan-shift: sce_slice-scan-shift sce_merge-scan-shift sce_top-scan-shift

# RESET CHECK
# The top's netlist with the partitions' own, as for the scan shift test.
sce_top_RESET_NETLISTS ?= $(SCAN_TOP_NETLISTS)

.PHONY: sce_top-reset-check reset-check
sce_top-reset-check: $(sce_top_RESET_NETLISTS) $(CELL_MODELS) tests/reset/reset_tb.sv
	@mkdir -p $(sce_top_DIR)/reset
	$(call reset_check,sce_top,$(sce_top_RESET_NETLISTS),$(sce_top_DIR)/reset/reset.log)

reset-check: sce_slice-reset-check sce_merge-reset-check sce_top-reset-check

# EARLY IR DROP
# Static drop on each level's first floorplan at the typical corner (0.7 V), against its share of the
# specification's 3%. SRAM power is the specification's figure. Logic power is the vectorless estimate at
# a toggle rate of 0.2, doubled for the clock tree and wires that a floorplan does not have yet. At the top
# each partition counts with its own total, and the grid is fed at 16 um pads, 50 um apart on each rail.
IR_DIR := $(BUILD_DIR)/ir
IR_TYPICAL_LIBERTY := $(filter-out %fakeram7_256x32.lib,$(VIEW_LIBERTY_typical))
sce_slice_IR := LIMIT_PCT=0.5 LOGIC_POWER=20 MACRO_POWER="fakeram7_256x32 3"
sce_merge_IR := LIMIT_PCT=0.5 LOGIC_POWER=68 MACRO_POWER="fakeram7_256x32 3"
sce_top_IR := LIMIT_PCT=2.5 LOGIC_POWER=14 MACRO_POWER="fakeram_256x64 5 sce_slice 44 sce_merge 92" BUMP_PITCH=50 PAD_SIZE=16
sce_slice_IR_LIBERTY := $(IR_TYPICAL_LIBERTY) $(TOP_LIB_DIR)/fakeram7_256x32.lib
sce_merge_IR_LIBERTY := $(IR_TYPICAL_LIBERTY) $(TOP_LIB_DIR)/fakeram7_256x32.lib
sce_top_IR_LIBERTY := $(IR_TYPICAL_LIBERTY) $(TOP_LIB_DIR)/fakeram_256x64.lib $(foreach partition,$(TOP_PARTITIONS),$(BUILD_DIR)/$(partition)/views/$(partition)_typical.lib)

define early_ir
$(IR_DIR)/$(1)/ir.txt: $$($(1)_RESULTS)/2_floorplan.odb flow/ir/ir.tcl
	@mkdir -p $$(@D)
	ODB=$$< LIBERTY="$$($(1)_IR_LIBERTY)" LEVEL=$(1) VOLTS=0.7 OUT=$$(@D) $$($(1)_IR) \
	RC_SCRIPT=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	$(PNR_RUN) flow/ir/ir.tcl > $$@.log 2>&1 || (grep '^ir:' $$@.log; tail -5 $$@.log; exit 1)
	grep '^ir:' $$@.log > $$@
endef

$(foreach level,$(TOP_PARTITIONS) sce_top,$(eval $(call early_ir,$(level))))

.PHONY: early-ir
early-ir: $(foreach level,$(TOP_PARTITIONS) sce_top,$(IR_DIR)/$(level)/ir.txt)

# TOP FLOORPLAN CHECK
# The top is placed first, and checked with the partitions' LEFs beside the kit's.
TOP_LEFS = $(LAYOUT_LEFS) $(ASAP7_LEF_DIR)/fakeram_256x64.lef $(PARTITION_LEFS)

.PHONY: sce_top-check-floorplan
sce_top-check-floorplan: $(sce_top_DIR)/reports/place.txt
	DEF=$(sce_top_DIR)/reports/3_place.def LEFS="$(TOP_LEFS)" CONFIG=flow/sce_top/config.mk LEVEL=sce_top \
	$(PNR_RUN) flow/check_floorplan.tcl

