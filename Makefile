BUILD_DIR ?= build
LEVELS := sce_slice sce_merge sce_top

include flow/flow.mk
include flow/top.mk
include flow/checks.mk

.PHONY: all test ci ci-function ci-layout cases model-check designs function early place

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

# FUNCTION
# The bench, coverage and mutants at every level; a partition is tested where it stands in the top.
FUNCTION_CHECKS ?= lock,design,bench
function: $(foreach level,$(LEVELS),function-$(level))

function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(BUILD_DIR)/signoff/$*.function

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

ci: model-check ci-function ci-layout

# The top is placed against views of the placed partitions, so that CI routes nothing.
test:
	$(MAKE) --no-print-directory -j4 ci VIEW_STAGE=place
