# FLAT TIMING
# Every level's final netlist and parasitics in one session a corner and mode, each partition's read under its
# instance, so that paths across a boundary see both sides' clock trees.
FLAT_DIR ?= $(BUILD_DIR)/flat
FLAT_NETLIST_sce_top ?= $(sce_top_RESULTS)/6_final.v
FLAT_SPEF_sce_top ?= $(sce_top_RESULTS)/6_final.spef
FLAT_NETLIST_sce_slice ?= $(sce_slice_RESULTS)/6_final.v
FLAT_SPEF_sce_slice ?= $(sce_slice_RESULTS)/6_final.spef
FLAT_NETLIST_sce_merge ?= $(sce_merge_RESULTS)/6_final.v
FLAT_SPEF_sce_merge ?= $(sce_merge_RESULTS)/6_final.spef
FLAT_TOP_ESTIMATED ?= 0
FLAT_INSTANCES := u_slice0:sce_slice u_slice1:sce_slice u_slice2:sce_slice u_slice3:sce_slice u_merge:sce_merge
FLAT_INPUTS = $(foreach level,sce_top $(TOP_PARTITIONS),$(FLAT_NETLIST_$(level)) $(FLAT_SPEF_$(level)))
FLAT_LIBERTY_SS := $(VIEW_LIBERTY_slow) $(TOP_LIB_DIR)/fakeram_256x64.lib
FLAT_LIBERTY_FF := $(VIEW_LIBERTY_fast) $(TOP_LIB_DIR)/fakeram_256x64.lib
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_RESULTS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(corner)_$(mode).txt))

# $(call flat_spefs,INSTANCE:LEVEL ...) gives the instance and parasitics pairs.
flat_spefs = $(foreach pair,$(1),$(word 1,$(subst :, ,$(pair))) $(FLAT_SPEF_$(word 2,$(subst :, ,$(pair)))))

# $(call flat_run,CORNER,MODE,INSTANCE:LEVEL ...,NETLISTS)
flat_run = CORNER=$(1) SIGNOFF_MODE=$(2) LIBERTY="$(FLAT_LIBERTY_$(1))" SDC=constraints/sce_top.sdc TOP=sce_top \
    TOP_NETLIST=$(FLAT_NETLIST_sce_top) TOP_SPEF=$(FLAT_SPEF_sce_top) TOP_ESTIMATED=$(FLAT_TOP_ESTIMATED) \
    PARTITION_NETLISTS="$(4)" PARTITION_SPEFS="$(call flat_spefs,$(3))" \
    $(PNR_RUN) flow/checks/flat_timing.tcl

define flat_session
$(FLAT_DIR)/$(1)_$(2).txt: $(FLAT_INPUTS) flow/checks/flat_timing.tcl constraints/sce_top.sdc
	@mkdir -p $$(@D)
	$$(call flat_run,$(1),$(2),$(FLAT_INSTANCES),$(FLAT_NETLIST_sce_slice) $(FLAT_NETLIST_sce_merge)) \
	    > $$(@:.txt=.log) 2>&1 || (grep '^flat:' $$(@:.txt=.log); tail -20 $$(@:.txt=.log); exit 1)
	grep -E '^(flat|clock):' $$(@:.txt=.log) > $$@
endef

$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(corner),$(mode)))))

# Every session must end in PASS. A top timed on placement estimates ends in ESTIMATED, which is no pass.
.PHONY: flat-timing clock-report
flat-timing: $(FLAT_RESULTS)
	@grep -h -E '^flat: \S+ \S+ ((setup|hold) (crossing \S+ )?WNS|verdict)' $^
	@for file in $^; do grep -q '^flat: [A-Z]* [a-z]* verdict PASS$$' $$file || { echo "flat timing: $$file is no pass"; exit 1; }; done

clock-report: $(FLAT_DIR)/SS_func.txt $(FLAT_DIR)/FF_func.txt
	@grep -h '^clock:' $^

# The top before routing: its netlist, and parasitics estimated from its placement.
FLAT_PLACED_DIR = $(FLAT_DIR)/placed
FLAT_PLACED_ODB ?= $(sce_top_RESULTS)/3_place.odb

$(FLAT_PLACED_DIR)/sce_top.v: $(FLAT_PLACED_ODB) flow/checks/flat_estimate.tcl
	@mkdir -p $(@D)
	ODB=$< LIBERTY="$(FLAT_LIBERTY_SS)" NETLIST=$@ SPEF=$(@:.v=.spef) RC_SCRIPT=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	$(PNR_RUN) flow/checks/flat_estimate.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

.PHONY: flat-timing-placed
flat-timing-placed: $(FLAT_PLACED_DIR)/sce_top.v
	$(MAKE) --no-print-directory clock-report flat-timing FLAT_DIR=$(FLAT_PLACED_DIR) FLAT_TOP_ESTIMATED=1 \
	    FLAT_NETLIST_sce_top=$< FLAT_SPEF_sce_top=$(<:.v=.spef)

# A run without the last slice's parasitics must fail on annotation, and one without the merge unit's netlist
# on the link.
FLAT_SELFTEST_DIR = $(FLAT_DIR)/selftest

.PHONY: flat-timing-selftest
flat-timing-selftest: $(FLAT_INPUTS) flow/checks/flat_timing.tcl constraints/sce_top.sdc
	@mkdir -p $(FLAT_SELFTEST_DIR)
	@if $(call flat_run,SS,func,$(filter-out u_slice3:%,$(FLAT_INSTANCES)),$(FLAT_NETLIST_sce_slice) $(FLAT_NETLIST_sce_merge)) \
	    > $(FLAT_SELFTEST_DIR)/spef.log 2>&1; then \
	    grep '^flat:' $(FLAT_SELFTEST_DIR)/spef.log; echo "flat timing: a run without the parasitics of u_slice3 passed"; exit 1; \
	fi
	@grep '^flat: SS func FAIL parasitics' $(FLAT_SELFTEST_DIR)/spef.log || \
	    (tail -20 $(FLAT_SELFTEST_DIR)/spef.log; echo "flat timing: failed, but not on annotation"; exit 1)
	@if $(call flat_run,SS,func,$(FLAT_INSTANCES),$(FLAT_NETLIST_sce_slice)) > $(FLAT_SELFTEST_DIR)/link.log 2>&1; then \
	    grep '^flat:' $(FLAT_SELFTEST_DIR)/link.log; echo "flat timing: a run without the merge netlist passed"; exit 1; \
	fi
	@grep '^flat: SS func FAIL link' $(FLAT_SELFTEST_DIR)/link.log || \
	    (tail -20 $(FLAT_SELFTEST_DIR)/link.log; echo "flat timing: failed, but not on the link"; exit 1)
	@echo "flat timing: missing parasitics and a missing netlist refused as they should be"

# ROUTED LEVELS
# make signoff runs the project's own checks on each level's routed database, which holds the scan flops'
# hold buffers and the cells that repair added after placement.
define routed_checks
$$($(1)_DIR)/routed/$(1).v: $$($(1)_RESULTS)/6_final.odb $(2) tests/scan/netlist.tcl
	@mkdir -p $$(@D)
	ODB=$$< RECORD=$(2) NETLIST=$$@ $(PNR_RUN) tests/scan/netlist.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)

.PHONY: $(1)-check-floorplan-routed
$(1)-check-floorplan-routed: $$($(1)_DIR)/signoff/final.def
	$(3) CONFIG=flow/$(1)/config.mk LEVEL=$(1) $(PNR_RUN) flow/check_floorplan.tcl
endef

$(eval $(call routed_checks,sce_slice,$(sce_slice_DIR)/scan/chains.txt,ODB=$(sce_slice_RESULTS)/6_final.odb))
$(eval $(call routed_checks,sce_merge,$(sce_merge_DIR)/scan/chains.txt,ODB=$(sce_merge_RESULTS)/6_final.odb))
$(eval $(call routed_checks,sce_top,$(sce_top_DIR)/reports/asap7/sce_top/base/scan_chains.txt,DEF=$(sce_top_DIR)/signoff/final.def LEFS="$(TOP_LEFS)"))

ROUTED_TOP_NETLISTS := $(foreach level,sce_top $(TOP_PARTITIONS),$(BUILD_DIR)/$(level)/routed/$(level).v)

.PHONY: routed-scan-shift routed-reset-check routed-check-floorplan
routed-scan-shift: $(ROUTED_TOP_NETLISTS) $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/scan/chains.txt) \
    $(CELL_MODELS) tests/scan/scan_tb.sv
	@mkdir -p $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/routed)
	$(call scan_shift,sce_slice,4,$(sce_slice_DIR)/routed/sce_slice.v,$(sce_slice_DIR)/scan/chains.txt,$(sce_slice_DIR)/routed/shift.log)
	$(call scan_shift,sce_merge,4,$(sce_merge_DIR)/routed/sce_merge.v,$(sce_merge_DIR)/scan/chains.txt,$(sce_merge_DIR)/routed/shift.log)
	$(call scan_shift,sce_top,24,$(ROUTED_TOP_NETLISTS),$(sce_top_DIR)/scan/chains.txt,$(sce_top_DIR)/routed/shift.log)

routed-reset-check: $(ROUTED_TOP_NETLISTS) $(CELL_MODELS) tests/reset/reset_tb.sv
	$(call reset_check,sce_slice,$(sce_slice_DIR)/routed/sce_slice.v,$(sce_slice_DIR)/routed/reset.log)
	$(call reset_check,sce_merge,$(sce_merge_DIR)/routed/sce_merge.v,$(sce_merge_DIR)/routed/reset.log)
	$(call reset_check,sce_top,$(ROUTED_TOP_NETLISTS),$(sce_top_DIR)/routed/reset.log)

routed-check-floorplan: $(foreach level,$(LEVELS),$(level)-check-floorplan-routed)

# ROUTED EQUIVALENCE
# Each partition's routed netlist against its RTL, with the synthesis stages as hints.
define routed_equivalence
$$($(1)_DIR)/routed/equivalence/$(1).v: $$($(1)_RESULTS)/6_final.odb flow/write_netlist.tcl
	@mkdir -p $$(@D)
	ODB=$$< NETLIST=$$@ $(PNR_RUN) flow/write_netlist.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)

.PHONY: $(1)-equivalence-routed
$(1)-equivalence-routed: $$($(1)_DIR)/routed/equivalence/$(1).v
	EQ_LIBERTY="$(SYNTH_LIBERTY)" EQ_THREADS=$(EQ_THREADS) \
	$(EQUIVALENCE) $(1) $$< $$($(1)_DIR)/synth/stages $$($(1)_DIR)/routed/equivalence/run $$($(1)_RTL)
endef

$(foreach level,$(TOP_PARTITIONS),$(eval $(call routed_equivalence,$(level))))

# A routed merge netlist with its first AND2x2 turned into an OR2x2 must be found different.
EQ_SELFTEST_DIR = $(sce_merge_DIR)/routed/equivalence-selftest

.PHONY: equivalence-routed-selftest
equivalence-routed-selftest: $(sce_merge_DIR)/routed/equivalence/sce_merge.v
	@mkdir -p $(EQ_SELFTEST_DIR)
	@line=$$(grep -n -m1 ' AND2x2_ASAP7_75t_R ' $< | cut -d: -f1); test -n "$$line" || { echo "equivalence self-test: no AND2x2 in $<"; exit 1; }; \
	    sed "$${line}s/ AND2x2_ASAP7_75t_R / OR2x2_ASAP7_75t_R /" $< > $(EQ_SELFTEST_DIR)/sce_merge.v
	@status=0; EQ_LIBERTY="$(SYNTH_LIBERTY)" EQ_THREADS=$(EQ_THREADS) \
	    $(EQUIVALENCE) sce_merge $(EQ_SELFTEST_DIR)/sce_merge.v $(sce_merge_DIR)/synth/stages $(EQ_SELFTEST_DIR)/run $(sce_merge_RTL) \
	    > $(EQ_SELFTEST_DIR)/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then tail -5 $(EQ_SELFTEST_DIR)/run.log; echo "equivalence self-test: exit $$status, not a difference"; exit 1; fi
	@echo "equivalence self-test: the changed gate was found"
