PYTHON ?= python3
NUM_CORES ?= 8

# FLOW
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/moire_tx/base
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
KIT = build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: kit synth floorplan place early check-floorplan test-flow ci-flow

$(KIT): flow/runtime_kit.py
	$(PYTHON) flow/runtime_kit.py build/kit

kit: $(KIT)

synth: $(KIT)
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

early: place
	signoff run signoff/moire_tx.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff-early

check-floorplan: place
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

test-flow: place
	tests/flow/test_check_floorplan.sh $(FLOW_RESULTS)/3_place.odb

ci-flow: place check-floorplan test-flow early

# CHECKS
.PHONY: test-model function ci

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

function:
	signoff run signoff/moire_tx.toml --only lock,design,bench,mutants --out build/signoff-function

ci: test-model function ci-flow
