BUILD_DIR ?= build
LEVELS := sce_slice sce_merge sce_top

include flow/flow.mk
include flow/top.mk
include flow/checks.mk
include flow/eco.mk
include flow/handoff.mk

.PHONY: all test ci ci-function ci-layout cases model-check designs function early place mutant-proofs

all: place

# MODEL AND CASES
cases:
	python3 model/gen_cases.py

model-check:
	python3 model/test_sce_model.py
	python3 model/gen_cases.py --check
	python3 model/cycle_model.py > $(BUILD_DIR)/cycle_model.txt
	python3 flow/write_designs.py --check

designs:
	python3 flow/write_designs.py

# MUTANT PROOFS
# Surviving mutants of the merge unit that no input can show, each proved on the compactor alone against
# the original, then a change that the proof must find (run record 022). write_reset bounds top mutant 31
# to a bank write in the cycle after a reset edge. The compactor's row order covers mutants 16 and 19
# (run record 026), and must fail on merge mutant 106's change.
MERGE_MUTANT_PROOFS := queued_hold_1 queued_hold_3 queued_hold_4 write_reset
ORDER_SECONDS ?= 1800

.PHONY: merge-mutant-proofs
merge-mutant-proofs:
	for change in $(MERGE_MUTANT_PROOFS); do tests/mutants/prove.sh $$change $(BUILD_DIR)/mutants/$$change 300 || exit 1; done
	tests/mutants/prove.sh credit_hold $(BUILD_DIR)/mutants/credit_hold 300; test $$? -eq 1
	tests/mutants/prove.sh write_reset_hit $(BUILD_DIR)/mutants/write_reset_hit 300; test $$? -eq 1
	tests/mutants/order.py --out $(BUILD_DIR)/mutants/order --seconds $(ORDER_SECONDS)
	tests/mutants/order.py order_3_4 --out $(BUILD_DIR)/mutants/order_3_4 --seconds $(ORDER_SECONDS); test $$? -eq 1

# The B0 patch changes the write-slot arbiter, which lies inside top mutant 31's pair of merge units, so
# that proof and the change that it must find run again on the B0 copy.
.PHONY: b0-mutant-proofs
b0-mutant-proofs: $(ECO_B0_DIR)/copy.done
	RTL_DIR=$(abspath $(ECO_B0_DIR))/rtl tests/mutants/prove.sh write_reset $(BUILD_DIR)/mutants/write_reset_b0 300
	RTL_DIR=$(abspath $(ECO_B0_DIR))/rtl tests/mutants/prove.sh write_reset_hit $(BUILD_DIR)/mutants/write_reset_hit_b0 300; \
	    test $$? -eq 1

# FUNCTION
# The bench, coverage and mutants at every level; a partition is tested where it stands in the top.
FUNCTION_CHECKS ?= lock,design,bench
function: $(foreach level,$(LEVELS),function-$(level))

function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(BUILD_DIR)/signoff/$*.function

# SURVIVOR PROOFS
# Mutants that no test at the top's ports shows, each paired with the slice as built under the merge
# unit's protocol (tests/mutants) and proved by induction over twelve cycles. Each proof runs its bounded
# check and its induction step side by side, so make -j2 takes four cores. The issue case catches slice0,
# so its checks, with and without the root clock gate, must find a difference.
MUTANT_PROOFS := slice0 slice0_gated slice90 slice103 slice96 top3 top92
MUTANT_PROOF_MODE ?= prove
MUTANT_PROOF_DEPTH ?= 12
.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_PROOFS))
mutant-proofs: merge-mutant-proofs $(addprefix mutant-proof-,$(MUTANT_PROOFS))

$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%:
	@mkdir -p $(BUILD_DIR)/proofs
	python3 tests/mutants/prove.py $* --out $(BUILD_DIR)/proofs --mode $(MUTANT_PROOF_MODE) \
	    --depth $(MUTANT_PROOF_DEPTH) > $(BUILD_DIR)/proofs/$*_$(MUTANT_PROOF_MODE).log 2>&1 \
	    || (tail -3 $(BUILD_DIR)/proofs/$*_$(MUTANT_PROOF_MODE).log; exit 1)
	@tail -1 $(BUILD_DIR)/proofs/$*_$(MUTANT_PROOF_MODE).log

# FAULT TESTS
# Faults that once passed every test, each applied to a copy of the checkout, where the top's bench must
# fail. The check must itself fail on a patch that changes no logic.
FAULTS := slice_wake_group

.PHONY: fault-tests fault-tests-selftest
fault-tests:
	for fault in $(FAULTS); do tests/faults/run.sh tests/faults/$$fault.patch $(BUILD_DIR)/faults/$$fault || exit 1; done

fault-tests-selftest:
	@mkdir -p $(BUILD_DIR)/faults
	tests/faults/run.sh tests/faults/no_fault.patch $(BUILD_DIR)/faults/no_fault > $(BUILD_DIR)/faults/no_fault.log 2>&1; \
	    status=$$?; cat $(BUILD_DIR)/faults/no_fault.log; test $$status -eq 1 && grep -q 'not caught' $(BUILD_DIR)/faults/no_fault.log
	@echo "fault tests: a patch that changes no logic fails the check, as it should"

# EARLY CHECKS
# Partitions on their placed layout, the top on its synthesized netlist.
early: early-sce_slice early-sce_merge early-sce_top

early-sce_slice early-sce_merge: early-%: $(BUILD_DIR)/%/reports/place.txt
	signoff run signoff/$*.toml --early $(BUILD_DIR)/$*/reports/3_place.def --out $(BUILD_DIR)/signoff/$*.early

early-sce_top: $(BUILD_DIR)/sce_top/reports/place.txt
	signoff run signoff/sce_top.toml --early $(BUILD_DIR)/sce_top/reports/3_place.def --out $(BUILD_DIR)/signoff/sce_top.early

# LAYOUT
place: sce_slice-place sce_merge-place sce_top-place

# CONTINUOUS INTEGRATION
# The function checks and the layout run side by side: make -j4 ci.
FUNCTION_CHECKS_CI := lock,design,bench,coverage,mutants

ci-function:
	$(MAKE) --no-print-directory function FUNCTION_CHECKS=$(FUNCTION_CHECKS_CI)

ci-layout: ci-slice-place ci-slice-equivalence ci-scan ci-floorplan early

ci: model-check ci-function ci-layout fault-tests fault-tests-selftest

# The top is placed against views of the placed partitions, so that CI routes nothing.
test:
	$(MAKE) --no-print-directory -j4 ci VIEW_STAGE=place

# SIGN-OFF
# Every level from its RTL to GDS, then the sign-off command at every level, one run at a time, the
# project's own checks on the routed levels, and the B0 ECO. A failed step does not stop the next, and
# the last line names every step that failed. The partitions' runs go before the top's, whose levels
# check reads their verdicts (LEVELS lists them in that order).
SIGNOFF_RUNS := $(foreach level,$(LEVELS),signoff-$(level))
# The merge unit's RTL equivalence check alone takes about 42 GB; with the command's default share of
# the cores the checks beside it took the rest of a 48 GB machine, and it was killed (run record 020).
# Three cores leave fewer checks beside it, and the run starts only with 60 GB of memory and swap free:
# the check's 41.8 GB peak alone (run record 030) and room for the two checks beside it. As root the make rule
# adds the swap that is missing (SCE_ADD_SWAP=0 stops it), and otherwise it stops with a message.
SIGNOFF_CORES_sce_merge := 3
SIGNOFF_MEMORY_GB_sce_merge := 60
SIGNOFF_SWAP_FILE ?= /var/cache/sce-signoff.swap

# A release run compares its figures with the committed runs/signoff.csv, and the command refuses to
# write that record in the same run, so --release leaves --record out.
SIGNOFF_RECORD = $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)

# $(call signoff_run,CONFIGURATION,OPTIONS): one whole run, with the machine's memory sampled beside it.
signoff_run = $(if $(SIGNOFF_MEMORY_GB_$(1)),flow/memory/ensure.sh $(SIGNOFF_MEMORY_GB_$(1)) $(SIGNOFF_SWAP_FILE) &&) \
    mkdir -p $(BUILD_DIR)/signoff && \
    { signoff run signoff/$(1).toml $(if $(SIGNOFF_CORES_$(1)),-j $(SIGNOFF_CORES_$(1))) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) $(2) \
          --out $(BUILD_DIR)/signoff/$(1).full & run=$$!; \
      flow/memory/watch.sh $$run $(BUILD_DIR)/signoff/$(1).memory & watch=$$!; \
      wait $$run; status=$$?; wait $$watch; exit $$status; }
SIGNOFF_OWN := routed-check-floorplan routed-scan-shift routed-reset-check flat-timing clock-report \
    $(foreach level,$(TOP_PARTITIONS),$(level)-equivalence-routed) handoff-compare-a0
SIGNOFF_SELFTESTS := check-floorplan-selftest scan-shift-selftest reset-check-selftest flat-timing-selftest \
    equivalence-routed-selftest handoff-compare-selftest
# The B0 ECO on the routed A0 merge unit, with the command's frozen, equiv and goals checks on it.
SIGNOFF_ECO := eco-b0-merge eco-b0-scan-shift eco-b0-reset-check

.PHONY: layout signoff $(SIGNOFF_RUNS)
layout:
	@echo "make layout: start at $$(date -u +%H:%M:%S)"
	$(MAKE) --no-print-directory -j2 sce_slice-route sce_merge-route
	$(MAKE) --no-print-directory sce_top-route
	@echo "make layout: done at $$(date -u +%H:%M:%S)"

$(SIGNOFF_RUNS): signoff-%:
	$(call signoff_run,$*,)

# The top's whole runs hold the committed hand-off views to the ones just built ([[rebuilt]]).
signoff-sce_top: handoff-a0

.PHONY: signoff-memory
signoff-memory:
	flow/memory/ensure.sh $(SIGNOFF_MEMORY_GB_sce_merge) $(SIGNOFF_SWAP_FILE)

signoff: signoff-memory layout
	@failed=; for step in $(SIGNOFF_RUNS) $(SIGNOFF_OWN) $(SIGNOFF_SELFTESTS) $(SIGNOFF_ECO); do \
	    echo "make signoff: $$step at $$(date -u +%H:%M:%S)"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "make signoff: done at $$(date -u +%H:%M:%S)"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED$$failed"; exit 1; fi; \
	echo "make signoff: SIGNOFF PASS at every level, and every own check passed"

# CLEAN RUNS
# The sign-off as a release takes it: a fresh clone of the commit with a new empty build folder, so that
# nothing built before is taken as built. The B0 part continues in the A0 part's clone and build folder
# (CLEAN_RUN names it), because the B0 ECO starts from the routed A0 merge unit.
.PHONY: signoff-clean signoff-b0-clean
signoff-clean:
	flow/clean_run.sh signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

signoff-b0-clean:
	@test -n "$(CLEAN_RUN)" || { echo "signoff-b0-clean: name the A0 part's folder, CLEAN_RUN=..."; exit 1; }
	flow/clean_run.sh --continue $(CLEAN_RUN) signoff-b0 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# B0 SIGN-OFF
# Whole runs of the B0 merge unit and then of the B0 top, after make signoff-sce_slice. The top's levels
# check reads both partitions' verdicts. The B0 merge unit's run needs as much memory as the A0 one.
SIGNOFF_B0_RUNS := signoff-sce_merge_b0 signoff-sce_top_b0
SIGNOFF_CORES_sce_merge_b0 := 3
SIGNOFF_MEMORY_GB_sce_merge_b0 := $(SIGNOFF_MEMORY_GB_sce_merge)

.PHONY: signoff-b0 $(SIGNOFF_B0_RUNS)
signoff-sce_merge_b0: $(sce_merge_b0_DIR)/signoff/final.def $(sce_merge_b0_DIR)/signoff/a0.def \
    $(sce_merge_b0_DIR)/synth/sce_merge.v $(ECO_B0_DIR)/copy.done
signoff-sce_top_b0: $(ECO_B0_TOP_FILES) $(ECO_B0_DIR)/copy.done handoff-b0

$(SIGNOFF_B0_RUNS): signoff-%:
	$(call signoff_run,$*,-D build=$(BUILD_DIR))

signoff-b0: signoff-memory
	@failed=; for step in $(SIGNOFF_B0_RUNS) eco-b0-scan-shift eco-b0-reset-check flat-timing-b0 handoff-compare-b0; do \
	    echo "make signoff-b0: $$step at $$(date -u +%H:%M:%S)"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "make signoff-b0: done at $$(date -u +%H:%M:%S)"; \
	if [ -n "$$failed" ]; then echo "make signoff-b0: FAILED$$failed"; exit 1; fi; \
	echo "make signoff-b0: SIGNOFF PASS on the B0 merge unit and top, and its scan, reset and flat timing checks passed"

# ROUTED PICTURES
# From each level's sign-off DEF; at the top the partitions are their abstracts. Microns a pixel:
ROUTE_RESOLUTION_sce_slice := 0.15
ROUTE_RESOLUTION_sce_merge := 0.25
ROUTE_RESOLUTION_sce_top := 0.5
ROUTE_PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(PNR_THREADS) flow/pictures/route.tcl < /dev/null

$(FIGURES)/%_route.png: $(BUILD_DIR)/%/signoff/final.def flow/pictures/route.tcl
	@mkdir -p $(@D) && rm -f $@
	LEFS="$(if $(filter sce_top,$*),$(TOP_LEFS),$(LAYOUT_LEFS))" DEF=$< IMAGE=$@ \
	RESOLUTION=$(ROUTE_RESOLUTION_$*) $(ROUTE_PICTURE) > $(BUILD_DIR)/$*/signoff/picture.log 2>&1
	@test -s $@ || (tail -20 $(BUILD_DIR)/$*/signoff/picture.log; exit 1)

.PHONY: route-figures
route-figures: $(foreach level,$(LEVELS),$(FIGURES)/$(level)_route.png) $(FIGURES)/sce_top_chip.png

# The whole chip from the top's GDS with every partition's layout merged in.
$(FIGURES)/sce_top_chip.png: $(BUILD_DIR)/sce_top/signoff/final.gds flow/pictures/chip.py
	@mkdir -p $(@D) && rm -f $@
	GDS=$< IMAGE=$@ WIDTH=900 $${PYTHON_EXE:-python3} flow/pictures/chip.py
	@test -s $@

# CELL COUNTS
# Each level at synthesis, after placement and as routed, then the chip (four slices, a merge unit and the
# top's own cells). Taps, fill and decaps are left out. The B0 merge unit is counted as routed after the ECO.
CELL_COUNT_ROWS := $(foreach level,$(LEVELS),$(foreach stage,synth:1_synth place:3_place route:6_final,$(level):$(stage))) \
    sce_merge_b0:route:6_final

.PHONY: cell-counts
cell-counts:
	@mkdir -p $(BUILD_DIR)/cell_counts
	@echo "# generated by make cell-counts" > $(BUILD_DIR)/cell_counts/cell_counts.csv
	@echo "level,stage,cells,flops,buffers,lvt,rvt,slvt,slvt_pct,macros" >> $(BUILD_DIR)/cell_counts/cell_counts.csv
	@set -e; for row in $(CELL_COUNT_ROWS); do \
	    level=$${row%%:*}; rest=$${row#*:}; stage=$${rest%%:*}; odb=$${rest#*:}; \
	    case $$level in sce_merge_b0) results=$(sce_merge_b0_RESULTS);; sce_slice) results=$(sce_slice_RESULTS);; \
	        sce_merge) results=$(sce_merge_RESULTS);; sce_top) results=$(sce_top_RESULTS);; esac; \
	    log=$(BUILD_DIR)/cell_counts/$$level-$$stage.log; \
	    ODB=$$results/$$odb.odb LEVEL=$$level STAGE=$$stage $(PNR_RUN) flow/cell_counts.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    grep '^count,' $$log | cut -d, -f2- | grep . >> $(BUILD_DIR)/cell_counts/cell_counts.csv || { echo "cell-counts: no count in $$log"; exit 1; }; \
	done
	python3 flow/chip_cells.py $(BUILD_DIR)/cell_counts/cell_counts.csv > runs/cell_counts.csv
	@cat runs/cell_counts.csv
