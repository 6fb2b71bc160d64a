# B0 STEPPING
# The A0 RTL and flow stay as they are. The B0 RTL and bench are patched into a copy, and the B0 merge
# unit is an ECO on the routed A0 database.
ECO_B0_DIR := $(BUILD_DIR)/eco/b0
ECO_B0_PATCHES := eco/b0/rtl.patch eco/b0/tb.patch

# PATCHED COPY
# The design files of the sign-off command name the copy's sources in place of rtl/ and tb/.
# Each B0 stage below is redone when the content of its inputs changes, as in A0, and never on a new date
# alone: a new bench file then rewrites the copy but synthesizes nothing.
$(ECO_B0_DIR)/stamps/copy.sha: FORCE
	@flow/stamp.sh $@ "" $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO_B0_PATCHES) eco/b0/skew_case.py eco/b0/age_case.py \
	    eco/b0/designs.py $(wildcard model/*.py) designs/sce_merge.json designs/sce_top.json

$(ECO_B0_DIR)/copy.done: $(ECO_B0_DIR)/stamps/copy.sha
	rm -rf $(ECO_B0_DIR)/rtl $(ECO_B0_DIR)/tb $(ECO_B0_DIR)/tests $(ECO_B0_DIR)/designs $@
	mkdir -p $(ECO_B0_DIR)
	cp -r rtl tb $(ECO_B0_DIR)/
	for patch in $(ECO_B0_PATCHES); do patch -d $(ECO_B0_DIR) -p1 --batch --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/b0/skew_case.py $(ECO_B0_DIR)/tests/cases
	python3 eco/b0/age_case.py $(ECO_B0_DIR)/tests/cases
	python3 eco/b0/designs.py $(abspath $(ECO_B0_DIR))
	touch $@

.PHONY: eco-b0-rtl eco-b0-bench eco-b0-skew-selftest
eco-b0-rtl: $(ECO_B0_DIR)/copy.done

# BENCH
# The existing runs on the B0 RTL, then the skew run, which A0 fails. The bench takes twelve runs at most,
# so the skew run has a design file of its own.
eco-b0-bench: $(ECO_B0_DIR)/copy.done
	signoff run signoff/sce_merge_b0.toml --only lock,design,bench -D build=$(BUILD_DIR) --out $(BUILD_DIR)/signoff/sce_merge_b0.function
	signoff run signoff/sce_merge_b0.toml --only bench -D build=$(BUILD_DIR) -D design=$(ECO_B0_DIR)/designs/sce_merge_skew.json \
	    --out $(BUILD_DIR)/signoff/sce_merge_b0.skew
	signoff run signoff/sce_top_b0.toml --only lock,design,bench -D build=$(BUILD_DIR) --out $(BUILD_DIR)/signoff/sce_top_b0.function
	signoff run signoff/sce_top_b0.toml --only bench -D build=$(BUILD_DIR) -D design=$(ECO_B0_DIR)/designs/sce_top_skew.json \
	    --out $(BUILD_DIR)/signoff/sce_top_b0.skew

# The skew run around the A0 merge unit must fail, on the pass time alone.
ECO_B0_SKEW_A0 := $(BUILD_DIR)/signoff/sce_merge_b0.skew_a0
eco-b0-skew-selftest: $(ECO_B0_DIR)/copy.done
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run signoff/sce_merge_b0.toml --only bench -D build=$(BUILD_DIR) -D design=$(ECO_B0_DIR)/designs/sce_merge_skew_a0.json \
	    --out $(ECO_B0_SKEW_A0) > $(ECO_B0_SKEW_A0).log 2>&1; test $$? -eq 1 || (tail -5 $(ECO_B0_SKEW_A0).log; exit 1)
	@grep -h 'skewed projection' $(ECO_B0_SKEW_A0)/bench/run.test=skew*.log
	@echo "skew run: fails on the A0 merge unit as it should"

# SYNTHESIS
# The whole merge unit from the B0 copy, as for A0. It is the sign-off netlist of B0 and the hints of its
# equivalence check.
sce_merge_b0_DIR := $(BUILD_DIR)/sce_merge_b0
sce_merge_b0_RTL := $(patsubst rtl/%,$(ECO_B0_DIR)/rtl/%,$(sce_merge_RTL))

$(sce_merge_b0_DIR)/stamps/synth.sha: $(ECO_B0_DIR)/copy.done FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS) $(SYNTH_EFFORT) $(sce_merge_KEEP)" $(sce_merge_b0_RTL) constraints/sce_merge.sdc \
	    $(SYNTH_SCRIPT) $(SYNTH_LIBERTY)

$(sce_merge_b0_DIR)/synth/sce_merge.v: $(sce_merge_b0_DIR)/stamps/synth.sha
	@mkdir -p $(@D)
	SYNTH_TOP=sce_merge SYNTH_OUT=$(@D) SYNTH_RTL="$(sce_merge_b0_RTL)" SYNTH_SDC=constraints/sce_merge.sdc \
	SYNTH_KEEP_MODULES="$(sce_merge_KEEP)" SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SIGNOFF_SDC_DIR=/opt/signoff SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)

# The write-slot arbiter alone, under the budget that the A0 layout leaves it, is what goes into the layout.
sce_merge_b0_ARBITER := $(sce_merge_b0_DIR)/arbiter/sce_merge_write_arbiter.v

$(sce_merge_b0_DIR)/stamps/arbiter.sha: $(ECO_B0_DIR)/copy.done FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS) $(SYNTH_EFFORT)" $(ECO_B0_DIR)/rtl/sce_pkg.sv $(ECO_B0_DIR)/rtl/sce_merge_write_arbiter.sv \
	    eco/b0/write_arbiter.sdc $(SYNTH_SCRIPT) $(SYNTH_LIBERTY)

$(sce_merge_b0_ARBITER): $(sce_merge_b0_DIR)/stamps/arbiter.sha
	@mkdir -p $(@D)
	SYNTH_TOP=sce_merge_write_arbiter SYNTH_OUT=$(@D) SYNTH_SDC=eco/b0/write_arbiter.sdc \
	SYNTH_RTL="$(ECO_B0_DIR)/rtl/sce_pkg.sv $(ECO_B0_DIR)/rtl/sce_merge_write_arbiter.sv" SYNTH_KEEP_MODULES= \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SIGNOFF_SDC_DIR=/opt/signoff SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)

.PHONY: eco-b0-synth
eco-b0-synth: $(sce_merge_b0_DIR)/synth/sce_merge.v $(sce_merge_b0_ARBITER)

# ECO ON THE ROUTED A0 DATABASE
# The script reads the A0 netlist for the nets on the old arbiter's ports and the A0 chain record, and
# writes the filled B0 database. The open flow's last two steps then report it and write its GDS.
# ECO_B0_A0_RESULTS and ECO_B0_A0_CHAINS may name a copy of a routed A0 merge unit, which make then
# takes as it is and never rebuilds.
ECO_B0_A0_RESULTS ?= $(sce_merge_RESULTS)
ECO_B0_A0_CHAINS ?= $(sce_merge_DIR)/reports/asap7/sce_merge/base/scan_chains.txt
sce_merge_b0_RESULTS := $(sce_merge_b0_DIR)/results/asap7/sce_merge/base
sce_merge_b0_REPORTS := $(sce_merge_b0_DIR)/reports/asap7/sce_merge/base
sce_merge_b0_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/sce_merge/config.mk) WORK_HOME=$(abspath $(sce_merge_b0_DIR)) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"
ECO_CELL_LIMIT := 250
# Setup slack in ps that the last threshold swaps aim at, on the extracted wires of the routed ECO.
ECO_SETUP_MARGIN := 10

$(sce_merge_b0_DIR)/stamps/eco.sha: $(ECO_B0_A0_RESULTS)/6_final.odb $(sce_merge_b0_ARBITER) FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS) $(ECO_CELL_LIMIT) $(ECO_SETUP_MARGIN)" $(ECO_B0_A0_RESULTS)/6_final.odb \
	    $(ECO_B0_A0_RESULTS)/6_1_fill.sdc $(ECO_B0_A0_RESULTS)/1_2_yosys.v $(ECO_B0_A0_CHAINS) $(sce_merge_b0_ARBITER) \
	    flow/eco/merge_b0.tcl flow/fastroute.tcl flow/sce_merge/config.mk

$(sce_merge_b0_RESULTS)/6_1_fill.odb: $(sce_merge_b0_DIR)/stamps/eco.sha
	@mkdir -p $(@D) $(sce_merge_b0_REPORTS)
	cp $(ECO_B0_A0_RESULTS)/6_1_fill.sdc $(@D)/6_1_fill.sdc
	ODB=$(ECO_B0_A0_RESULTS)/6_final.odb SDC=$(ECO_B0_A0_RESULTS)/6_1_fill.sdc LIBERTY="$(SYNTH_LIBERTY)" FAST_LIBERTY="$(VIEW_LIBERTY_fast)" \
	RC_SCRIPT=$(FLOW_HOME)/platforms/asap7/setRC.tcl RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	A0_NETLIST=$(ECO_B0_A0_RESULTS)/1_2_yosys.v ARBITER_NETLIST=$(sce_merge_b0_ARBITER) \
	CHAINS=$(ECO_B0_A0_CHAINS) CHAINS_OUT=$(sce_merge_b0_REPORTS)/scan_chains.txt \
	FASTROUTE_TCL=flow/fastroute.tcl MIN_CLK_ROUTING_LAYER=M4 \
	$(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(name)=$(shell sed -n 's/^export $(name) *= *//p' flow/sce_merge/config.mk)) \
	REPORTS=$(sce_merge_b0_REPORTS) CELL_LIMIT=$(ECO_CELL_LIMIT) OUT_ODB=$@ \
	$(PNR_RUN) flow/eco/merge_b0.tcl > $(sce_merge_b0_REPORTS)/eco_b0.log 2>&1 || (tail -30 $(sce_merge_b0_REPORTS)/eco_b0.log; exit 1)
	@grep '^eco:' $(sce_merge_b0_REPORTS)/eco_b0.log

$(sce_merge_b0_RESULTS)/6_final.odb: $(sce_merge_b0_RESULTS)/6_1_fill.odb
	$(sce_merge_b0_ORFS) do-6_report do-gds

$(sce_merge_b0_DIR)/signoff/final.def: $(sce_merge_b0_RESULTS)/6_final.odb flow/write_def.tcl
	@mkdir -p $(@D)
	ODB=$< DEF=$@ $(PNR_RUN) flow/write_def.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	cp $(sce_merge_b0_RESULTS)/6_final.gds $(sce_merge_b0_DIR)/signoff/final.gds

$(sce_merge_b0_DIR)/signoff/final.gds: $(sce_merge_b0_DIR)/signoff/final.def ;

# The start of the sign-off command's frozen check.
$(sce_merge_b0_DIR)/signoff/a0.def: $(ECO_B0_A0_RESULTS)/6_final.odb flow/write_def.tcl
	@mkdir -p $(@D)
	ODB=$< DEF=$@ $(PNR_RUN) flow/write_def.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

# SCAN SHIFT AND RESET
# The routed B0 netlist with the chain record that the ECO wrote, in which the new flops have joined chains.
$(sce_merge_b0_DIR)/routed/sce_merge.v: $(sce_merge_b0_RESULTS)/6_final.odb tests/scan/netlist.tcl
	@mkdir -p $(@D)
	ODB=$< RECORD=$(sce_merge_b0_REPORTS)/scan_chains.txt NETLIST=$@ $(PNR_RUN) tests/scan/netlist.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

.PHONY: eco-b0-scan-shift eco-b0-reset-check
eco-b0-scan-shift: $(sce_merge_b0_DIR)/routed/sce_merge.v $(CELL_MODELS) tests/scan/scan_tb.sv
	$(call scan_shift,sce_merge,4,$<,$(sce_merge_b0_REPORTS)/scan_chains.txt,$(sce_merge_b0_DIR)/routed/shift.log)

eco-b0-reset-check: $(sce_merge_b0_DIR)/routed/sce_merge.v $(CELL_MODELS) tests/reset/reset_tb.sv
	$(call reset_check,sce_merge,$<,$(sce_merge_b0_DIR)/routed/reset.log)

# FROZEN LAYOUT AND EQUIVALENCE
# The sign-off command compares the B0 layout with the A0 one and its netlist with the B0 synthesis, and
# adds up the cells added and moved. The placement check gives the die area of the locked goal.
.PHONY: eco-b0-check
SIGNOFF_CORES ?= 4
eco-b0-check: $(sce_merge_b0_DIR)/signoff/final.def $(sce_merge_b0_DIR)/signoff/a0.def $(sce_merge_b0_DIR)/synth/sce_merge.v
	signoff run signoff/sce_merge_b0.toml --only frozen,equiv,placement,goals -j $(SIGNOFF_CORES) -D build=$(BUILD_DIR) --out $(BUILD_DIR)/signoff/sce_merge_b0.eco

# The routed B0 netlist against the B0 RTL, with the B0 synthesis as hints. The reference is refused while
# the findings name an x, and sce_merge itself gives one ('x Index in sce_merge'), in A0 as in B0.
$(sce_merge_b0_DIR)/equivalence/sce_merge.v: $(sce_merge_b0_RESULTS)/6_final.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

.PHONY: eco-b0-merge eco-b0-equivalence
eco-b0-equivalence: $(sce_merge_b0_DIR)/equivalence/sce_merge.v
	EQ_LIBERTY="$(SYNTH_LIBERTY)" EQ_THREADS=$(EQ_THREADS) \
	$(EQUIVALENCE) sce_merge $< $(sce_merge_b0_DIR)/synth/stages $(sce_merge_b0_DIR)/equivalence/run $(sce_merge_b0_RTL)

eco-b0-merge: eco-b0-check

# B0 TOP
# The top's own netlist and layout are A0's. The merge unit's outline and pins are frozen by the ECO, so
# only its views and its GDS change.
sce_top_b0_DIR := $(BUILD_DIR)/sce_top_b0
sce_top_b0_RESULTS := $(sce_top_b0_DIR)/results/asap7/sce_top/base

# MERGE UNIT VIEWS
# The A0 view rule on the ECO's database. The rule names its folder after the level, so it is evaluated
# with the ECO folder as the build root, and the views are copied beside the B0 database from there.
# top.mk keeps the rule as it is, because the A0 top's stage stamps hash that file.
ECO_B0_VIEW_DIR := $(ECO_B0_DIR)/sce_merge/views
ECO_B0_VIEWS := sce_merge.lef $(foreach corner,$(VIEW_CORNERS),sce_merge_$(corner).lib)
ECO_B0_BUILD_DIR := $(BUILD_DIR)
ECO_B0_A0_MERGE_RESULTS := $(sce_merge_RESULTS)
override BUILD_DIR := $(ECO_B0_DIR)
sce_merge_RESULTS := $(sce_merge_b0_RESULTS)
$(foreach corner,$(VIEW_CORNERS),$(eval $(call partition_view,sce_merge,$(corner))))
override BUILD_DIR := $(ECO_B0_BUILD_DIR)
sce_merge_RESULTS := $(ECO_B0_A0_MERGE_RESULTS)

$(ECO_B0_VIEW_DIR)/sce_merge.lef: $(ECO_B0_VIEW_DIR)/sce_merge_slow.lib

$(addprefix $(sce_merge_b0_DIR)/views/,$(ECO_B0_VIEWS)): $(sce_merge_b0_DIR)/views/%: $(ECO_B0_VIEW_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# NETLIST
$(sce_top_b0_DIR)/synth/sce_top.v: $(sce_top_DIR)/synth/sce_top.v
	@mkdir -p $(@D)
	cp $< $@

# LAYOUT
# The A0 top's DEF holds only if the B0 merge unit keeps the A0 outline and pins. Its LEF from the MACRO
# line to the obstructions must match the A0 one line for line.
LEF_OUTLINE = sed -n '/^MACRO /,/^ *OBS/p'

$(sce_top_b0_DIR)/signoff/final.def: $(sce_top_DIR)/signoff/final.def $(sce_merge_DIR)/views/sce_merge.lef \
    $(sce_merge_b0_DIR)/views/sce_merge.lef
	@mkdir -p $(@D)
	$(LEF_OUTLINE) $(sce_merge_DIR)/views/sce_merge.lef > $(@D)/sce_merge_a0.outline
	$(LEF_OUTLINE) $(sce_merge_b0_DIR)/views/sce_merge.lef > $(@D)/sce_merge_b0.outline
	@grep -q '^ *SIZE ' $(@D)/sce_merge_a0.outline && grep -q '^ *PIN ' $(@D)/sce_merge_a0.outline || \
	    (echo "B0 top: no outline or pins found in $(sce_merge_DIR)/views/sce_merge.lef"; exit 1)
	@diff $(@D)/sce_merge_a0.outline $(@D)/sce_merge_b0.outline > $(@D)/sce_merge_outline.diff || \
	    (head -20 $(@D)/sce_merge_outline.diff; echo "B0 top: the B0 merge unit's outline or pins differ from A0"; exit 1)
	@echo "B0 top: merge unit $$(awk '/^ *SIZE /{ print $$2 " by " $$4 " um"; exit }' $(@D)/sce_merge_b0.outline)" \
	    "with $$(grep -c '^ *PIN ' $(@D)/sce_merge_b0.outline) pins, as in A0"
	cp $< $@

# GDS
# The open flow's GDS step on a copy of the A0 top's DEF, with the B0 merge unit's LEF and GDS in place
# of the A0 ones. The copy stays in its own results folder, since the merge finds its LEFs from there.
ECO_B0_TOP_LEFS := $(BUILD_DIR)/sce_slice/views/sce_slice.lef $(sce_merge_b0_DIR)/views/sce_merge.lef
ECO_B0_TOP_GDS := $(BUILD_DIR)/sce_slice/signoff/final.gds $(sce_merge_b0_DIR)/signoff/final.gds

$(sce_top_b0_RESULTS)/6_final.def: $(sce_top_RESULTS)/6_final.odb
	@mkdir -p $(@D) $(sce_top_b0_DIR)/logs/asap7/sce_top/base
	cp $(sce_top_RESULTS)/6_final.def $@

# The A0 top's own flow call. Private, so that no A0 prerequisite is rebuilt with these values.
$(sce_top_b0_DIR)/signoff/final.gds: private sce_top_DIR := $(sce_top_b0_DIR)
$(sce_top_b0_DIR)/signoff/final.gds: private PARTITION_LEFS := $(ECO_B0_TOP_LEFS)
$(sce_top_b0_DIR)/signoff/final.gds: private PARTITION_GDS := $(ECO_B0_TOP_GDS)
$(sce_top_b0_DIR)/signoff/final.gds: $(sce_top_b0_RESULTS)/6_final.def $(ECO_B0_TOP_LEFS) $(ECO_B0_TOP_GDS)
	@mkdir -p $(@D)
	$(sce_top_ORFS) do-gds > $(sce_top_b0_DIR)/gds.log 2>&1 || (tail -30 $(sce_top_b0_DIR)/gds.log; exit 1)
	cp $(sce_top_b0_RESULTS)/6_final.gds $@

ECO_B0_TOP_FILES := $(addprefix $(sce_merge_b0_DIR)/views/,$(ECO_B0_VIEWS)) $(sce_top_b0_DIR)/synth/sce_top.v \
    $(sce_top_b0_DIR)/signoff/final.def $(sce_top_b0_DIR)/signoff/final.gds

.PHONY: eco-b0-top eco-b0-top-check
eco-b0-top: $(ECO_B0_TOP_FILES)

# TOP TIMING
# Slack, electrical rules and corners of the B0 top against the B0 merge unit's views. The levels check
# stays open until the B0 merge unit has a whole sign-off run of its own.
eco-b0-top-check: $(ECO_B0_TOP_FILES) $(ECO_B0_DIR)/copy.done
	signoff run signoff/sce_top_b0.toml --only slack,electrical,corners,levels -j $(SIGNOFF_CORES) -D build=$(BUILD_DIR) \
	    --out $(BUILD_DIR)/signoff/sce_top_b0.timing

# B0 FLAT TIMING
# The A0 flat timing and clock report with the B0 merge unit's routed netlist and parasitics.
.PHONY: flat-timing-b0
flat-timing-b0: $(sce_merge_b0_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory flat-timing clock-report FLAT_DIR=$(BUILD_DIR)/flat/b0 \
	    FLAT_NETLIST_sce_merge=$(sce_merge_b0_RESULTS)/6_final.v FLAT_SPEF_sce_merge=$(sce_merge_b0_RESULTS)/6_final.spef
