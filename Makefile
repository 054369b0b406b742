PYTHON ?= python3
# Results repeat exactly only at a fixed thread count, so the flow's count is pinned: twelve of the machine's 15
# cores, which leaves three for other work.
NUM_CORES := 12

# FLOW
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/moire_tx/base
ORFS = $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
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

# SPARE CELLS
# The island list is generated once from release 1.2's placement (run 25) and committed. spare-islands writes it
# again from ISLAND_SOURCE_DB.
ISLAND_SOURCE_DB ?= $(FLOW_RESULTS)/3_place.odb
ISLAND_SOURCE ?= run 25's placed database (release 1.2, base/3_place.odb)

.PHONY: spare-islands spare-check spare-table

spare-islands:
	mkdir -p build/spares
	DATABASE=$(ISLAND_SOURCE_DB) OUTPUT=build/spares/island_source.cells \
	    openroad -no_init -no_splash -exit -threads 1 scripts/cell_dump.tcl
	$(PYTHON) scripts/spare_islands.py build/spares/island_source.cells flow/spare_islands.txt --source "$(ISLAND_SOURCE)"

# The spare check on the placed database, with its bad-input test. Both run even after a miss.
spare-check: place
	status=0; \
	scripts/spare_check.sh $(FLOW_RESULTS)/3_place.odb || status=1; \
	tests/flow/test_spare_check.sh $(FLOW_RESULTS)/3_place.odb || status=1; \
	exit $$status

# The spare table in the integration notes is generated from the database by query. SOURCE names the run or
# trial that made the database, for the table's header.
DATABASE ?= $(FROZEN_DB)
SOURCE ?=

spare-table:
	SOURCE="$(SOURCE)" DATABASE=$(DATABASE) OUTPUT=doc/integration_spares.rst openroad -exit -no_init -no_splash -threads 1 scripts/spare_table.tcl

# SCAN AND RESET SIMULATIONS
# Flush of every chain and the four-state reset check on the placed netlist, each with its bad-input test.
.PHONY: scan-checks

scan-checks: place
	scripts/scan_flush.sh $(FLOW_RESULTS)/3_place.odb
	scripts/xcheck.sh $(FLOW_RESULTS)/3_place.odb
	tests/flow/test_scan_flush.sh $(FLOW_RESULTS)/3_place.odb
	tests/flow/test_xcheck.sh $(FLOW_RESULTS)/3_place.odb

# SRAM DATA OUTPUTS
# Every dout0 load 12% under the SRAM Liberty's limit on the placed database, with the check's bad-input test.
.PHONY: dout-cap

dout-cap: place
	scripts/dout_cap.sh $(FLOW_RESULTS)/3_place.odb placement
	tests/flow/test_dout_cap.sh $(FLOW_RESULTS)/3_place.odb

# CLOCK TREE CHECK
# The clock-skew check's bad-input test needs a built tree, so CI carries the flow on through the tree stage.
.PHONY: cts test-clock-skew

cts: place
	$(ORFS) cts

test-clock-skew: cts
	INTACT_PASSES=0 tests/flow/test_clock_skew.sh $(FLOW_RESULTS)/4_cts.odb

ci-flow: place check-floorplan test-flow early scan-checks dout-cap spare-check test-clock-skew

# STAGE REPORTS
# Timing, clock branches and electrical figures after the tree and after global routing, in both modes.
.PHONY: report-cts report-grt

report-cts:
	mkdir -p build/reports
	for mode in func shift; do \
	    SIGNOFF_MODE=$$mode STAGE_DB=$(FLOW_RESULTS)/4_cts.odb PARASITICS=placement \
	        CLOCK_BRANCH_REPORT=build/reports/cts_branches_$$mode.rpt \
	        openroad -no_init -threads $(NUM_CORES) -exit scripts/report_clocked.tcl > build/reports/cts_$$mode.txt || exit 1; \
	done

report-grt:
	mkdir -p build/reports
	for mode in func shift; do \
	    SIGNOFF_MODE=$$mode STAGE_DB=$(FLOW_RESULTS)/5_1_grt.odb PARASITICS=global_routing \
	        CLOCK_BRANCH_REPORT=build/reports/grt_branches_$$mode.rpt \
	        openroad -no_init -threads $(NUM_CORES) -exit scripts/report_clocked.tcl > build/reports/grt_$$mode.txt || exit 1; \
	done

# CHECKS
.PHONY: test-model test-kit-update test-access-retry function unit ci

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

function: $(KIT)
	signoff run signoff/moire_tx.toml -j $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out build/signoff-function

# Unit testbenches, each built and run by its own script, one after another on two threads.
UNIT_TESTS = accumulator_bank adapt crossing dpd ingress top tx_chain wrappers

unit:
	status=0; \
	for test in $(UNIT_TESTS); do \
	    echo "unit test $$test"; \
	    tests/unit/$$test.sh || { echo "unit test $$test: FAIL"; status=1; }; \
	done; \
	exit $$status

# The function checks and the flow through placement share no files, so CI runs them side by side, on 6 and 8
# threads.
FUNCTION_CORES = 6

ci:
	$(MAKE) -j 3 --output-sync=target test-model test-kit-update test-access-retry unit function ci-flow

test-kit-update:
	tests/eco/test_kit_update.sh

test-access-retry:
	tests/flow/test_access_retry.sh

# LAYOUT AND SIGN-OFF
# The whole flow runs in build/flow. The stock stages build the routed layout in the base variant. Its corners are
# then extracted in a session of their own, and the post-route repair round writes the frozen layout, which the
# sign-off configuration names, into the frozen variant with its GDS. The sign-off tool's verdict comes first,
# then the project's own checks on the same database and the tool's extracted parasitics. Every step runs even
# after a miss, and the target fails if any of them did.
FROZEN_RESULTS = $(FLOW_WORK)/results/sky130hd/moire_tx/frozen
FROZEN_DB = $(FROZEN_RESULTS)/6_final.odb
SIGNOFF_OUT = build/signoff/moire_tx
# POST_ROUTE_REPAIR takes hold (hold only) or full (setup, hold, slew and capacitance). Hold alone routed clean
# on run 13 (45 buffers); with setup and slew repair, routing stalled in the bank (run 11).
POST_ROUTE_REPAIR ?= hold
# The round repairs hold to 0.01 ns on the kit's own extraction, which read run 15's base layout within 1 ps of
# sign-off at ff. With the flow's 0.05 ns it changed 193 cells and 384 nets there, and its detailed route kept
# 97 shorts and spacing violations, incremental or from every wire off.
POST_ROUTE_HOLD_MARGIN ?= 0.01

# The current-density check reads each layer's limits from the technology LEF that the layout was made with.
FROZEN_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# SIGNOFF_ARGS goes to both sign-off runs: the release run gives --record, which writes runs/signoff.csv.
SIGNOFF_ARGS ?=

.PHONY: layout routed repair signoff signoff-run project-checks

# Global routing runs as a project stage (flow/global_route.tcl), the stock stage's route and repairs.
routed: place
	$(ORFS) cts
	test $(FLOW_RESULTS)/5_1_grt.odb -nt $(FLOW_RESULTS)/4_cts.odb || \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(ORFS) finish

# A round that stops on a pin without an access point lists the pin's net and runs again in a new session, which
# takes that net's wires off too (flow/access_retry.sh, flow/access_nets.tcl). Each session keeps its own log.
REPAIR_ACCESS_NETS = $(FROZEN_RESULTS)/6_repair_access_nets.txt

repair: $(KIT)
	test -s $(FLOW_RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract_corners.tcl RUN_LOG_NAME_STEM=6_2_extract
	rm -f $(FROZEN_RESULTS)/6_*
	flow/access_retry.sh $(REPAIR_ACCESS_NETS) \
	    $(ORFS) FLOW_VARIANT=frozen run RUN_SCRIPT=$(CURDIR)/flow/post_route_repair.tcl \
	    RUN_LOG_NAME_STEM=6_3_repair_@ATTEMPT@ \
	    REPAIR_SOURCE=$(FLOW_RESULTS)/6_final.odb REPAIR_SPEF_DIR=$(FLOW_RESULTS) \
	    POST_ROUTE_REPAIR=$(POST_ROUTE_REPAIR) HOLD_SLACK_MARGIN=$(POST_ROUTE_HOLD_MARGIN)
	cp $(FROZEN_RESULTS)/6_1_fill.sdc $(FROZEN_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=frozen do-6_report do-gds

layout: routed
	test $(FROZEN_DB) -nt $(FLOW_RESULTS)/6_final.odb || $(MAKE) repair

# The frozen level's verdict and checks, then the kit-update ECO on the frozen layout and its verdict and checks,
# then the hand-off views of both databases, each set read back. Each runs even after a miss of the one before,
# and the target fails if any did.
signoff: layout
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) eco || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) views-eco || status=1; \
	exit $$status

# The project's checks stand in a variable rather than behind a recursive make, because make -n runs every line
# that holds $(MAKE), and the sign-off run with it.
PROJECT_CHECKS = \
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	scripts/scan_flush.sh $(FROZEN_DB) || status=1; \
	scripts/xcheck.sh $(FROZEN_DB) || status=1; \
	STAGE_DB=$(FROZEN_DB) SPEF_DIR=$(SIGNOFF_OUT)/parasitics scripts/clock_skew.sh || status=1; \
	scripts/idle_power.sh $(FROZEN_DB) $(SIGNOFF_OUT)/parasitics || status=1; \
	scripts/hold_area.sh --frozen $(FROZEN_DB) || status=1; \
	scripts/dout_cap.sh $(FROZEN_DB) spef $(SIGNOFF_OUT)/parasitics || status=1; \
	scripts/clock_cells_added.sh $(FLOW_RESULTS)/6_final.odb $(FROZEN_DB) || status=1; \
	scripts/spare_check.sh $(FROZEN_DB) || status=1; \
	tests/flow/test_current_density.sh $(FROZEN_DB) $(SIGNOFF_OUT) $(FROZEN_TECH_LEF) || status=1; \
	scripts/current_density.sh $(FROZEN_DB) $(SIGNOFF_OUT) $(FROZEN_TECH_LEF) || status=1;

signoff-run:
	status=0; \
	signoff run signoff/moire_tx.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(PROJECT_CHECKS) \
	exit $$status

project-checks:
	status=0; \
	$(PROJECT_CHECKS) \
	exit $$status

# HAND-OFF VIEWS
# GDS, abstract LEF, netlists, SPEF and timing models of each corner, and the SDC of each mode, written under
# build/views/VIEWS_NAME from one routed database and read back against its netlist. views-eco writes the kit
# update's set from the ECO's database with the updated kit's extraction rules.
VIEWS_DB ?= $(FROZEN_DB)
VIEWS_NAME ?= frozen
VIEWS_RULES_DIR ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEWS_THREADS ?= 2
ECO_VIEWS_DB ?= build/eco/flow/results/sky130hd/moire_tx/eco/6_final.odb
ECO_VIEWS_RULES_DIR ?= build/eco/kit

.PHONY: views views-eco test-views pin-table

views: $(KIT)
	VIEWS_RULES_DIR=$(VIEWS_RULES_DIR) VIEWS_THREADS=$(VIEWS_THREADS) scripts/views.sh $(VIEWS_DB) $(VIEWS_NAME)

views-eco:
	$(MAKE) views VIEWS_DB=$(ECO_VIEWS_DB) VIEWS_NAME=eco VIEWS_RULES_DIR=$(ECO_VIEWS_RULES_DIR)

test-views:
	tests/flow/test_views_check.sh build/views/$(VIEWS_NAME)

# The pin table in the integration notes is generated from the database by query.
pin-table:
	DATABASE=$(VIEWS_DB) OUTPUT=doc/integration_pins.rst openroad -exit -no_init -no_splash -threads 1 scripts/pin_table.tcl

# KIT-UPDATE ECO
# eco/kit_update.py writes the updated kit (technology LEF, extraction rules of every corner, the flow's layer
# estimate and the banned cells) to build/eco/kit. The ECO runs in a flow variant of its own under build/eco/flow:
# the frozen layout is extracted with the updated rules in a session of its own, eco/eco.tcl replaces the banned
# cells, repairs and routes incrementally, the routed result is extracted again and a second round of eco/eco.tcl
# repairs what still misses, a third round does the same on the second round's routed result, and the flow's report
# and GDS steps finish it with the updated kit.
# ECO_FROZEN_DB names the frozen routed layout and ECO_SYNTH its synthesized netlist. ECO_REPAIR takes full
# (setup by resizing, hold, slew and capacitance) or hold (hold only).
ECO_FROZEN_DB ?= $(FROZEN_DB)
ECO_SYNTH ?= $(FLOW_RESULTS)/1_2_yosys.v
ECO_REPAIR ?= full
ECO_KIT = $(CURDIR)/build/eco/kit
ECO_WORK = $(CURDIR)/build/eco/flow
ECO_RESULTS = $(ECO_WORK)/results/sky130hd/moire_tx/eco
ECO_DB = $(ECO_RESULTS)/6_final.odb
ECO_SIGNOFF_OUT = build/eco/signoff
ECO_ORFS = $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK) NUM_CORES=$(NUM_CORES) \
    FLOW_VARIANT=eco TECH_LEF=$(ECO_KIT)/sky130_fd_sc_hd.tlef LAYER_PARASITICS_FILE=$(ECO_KIT)/setRC.tcl \
    RCX_RULES=$(ECO_KIT)/rcx_patterns.rules ECO_KIT=$(ECO_KIT)

.PHONY: eco-kit eco eco-last-round eco-signoff eco-checks test-eco

eco-kit:
	$(PYTHON) eco/kit_update.py $(ECO_KIT)

eco: $(KIT) eco-kit
	test -s $(ECO_FROZEN_DB)
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/extract_frozen.tcl RUN_LOG_NAME_STEM=6_0_extract \
	    ECO_SOURCE=$(abspath $(ECO_FROZEN_DB)) ECO_EXTRACT_NAME=6_0_frozen
	flow/access_retry.sh $(ECO_RESULTS)/6_1_eco_access_nets.txt \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_1_eco_@ATTEMPT@ \
	    ECO_REPAIR=$(ECO_REPAIR) ECO_ROUND=1 \
	    ECO_SOURCE=$(abspath $(ECO_FROZEN_DB)) ECO_SPEF_NAME=6_0_frozen ECO_RESULT=6_1_eco
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/extract_frozen.tcl RUN_LOG_NAME_STEM=6_2_extract \
	    ECO_SOURCE=$(ECO_RESULTS)/6_1_eco.odb ECO_EXTRACT_NAME=6_2_routed
	flow/access_retry.sh $(ECO_RESULTS)/6_3_eco_access_nets.txt \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_3_eco_@ATTEMPT@ \
	    ECO_REPAIR=$(ECO_REPAIR) ECO_ROUND=2 \
	    ECO_SOURCE=$(ECO_RESULTS)/6_1_eco.odb ECO_SPEF_NAME=6_2_routed ECO_RESULT=6_3_eco
	$(MAKE) eco-last-round

# The third round starts from the second round's routed database, which it leaves in place, so that it can be run
# again on its own once the second round has been run.
eco-last-round: $(KIT) eco-kit
	test -s $(ECO_RESULTS)/6_3_eco.odb
	rm -f $(ECO_RESULTS)/6_1_fill.* $(ECO_RESULTS)/6_4_* $(ECO_RESULTS)/6_5_* $(ECO_RESULTS)/6_final.* \
	    $(ECO_RESULTS)/6_report.*
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/extract_frozen.tcl RUN_LOG_NAME_STEM=6_4_extract \
	    ECO_SOURCE=$(ECO_RESULTS)/6_3_eco.odb ECO_EXTRACT_NAME=6_4_routed
	flow/access_retry.sh $(ECO_RESULTS)/6_5_eco_access_nets.txt \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_5_eco_@ATTEMPT@ \
	    ECO_REPAIR=$(ECO_REPAIR) ECO_ROUND=3 \
	    ECO_SOURCE=$(ECO_RESULTS)/6_3_eco.odb ECO_SPEF_NAME=6_4_routed ECO_RESULT=6_1_fill
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds

# The project's checks on the ECO database, each run even after a miss. The list stands in a variable rather than
# behind a recursive make, because make -n runs every line that holds $(MAKE), sign-off included.
ECO_CHECKS = \
	eco/check_banned.sh $(ECO_FROZEN_DB) $(ECO_DB) || status=1; \
	eco/check_frozen.sh $(ECO_FROZEN_DB) $(ECO_DB) || status=1; \
	STAGE_DB=$(ECO_DB) SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics scripts/clock_skew.sh || status=1; \
	scripts/idle_power.sh $(ECO_DB) $(ECO_SIGNOFF_OUT)/parasitics || status=1; \
	scripts/hold_area.sh $(ECO_DB) || status=1; \
	scripts/scan_flush.sh $(ECO_DB) || status=1; \
	scripts/xcheck.sh $(ECO_DB) || status=1; \
	scripts/dout_cap.sh $(ECO_DB) spef $(ECO_SIGNOFF_OUT)/parasitics || status=1; \
	scripts/clock_cells_added.sh $(ECO_FROZEN_DB) $(ECO_DB) || status=1; \
	scripts/spare_check.sh --against $(ECO_FROZEN_DB) $(ECO_DB) || status=1; \
	scripts/current_density.sh $(ECO_DB) $(ECO_SIGNOFF_OUT) $(ECO_KIT)/sky130_fd_sc_hd.tlef || status=1;

eco-signoff:
	status=0; \
	signoff run signoff/moire_tx_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) -D frozen=$(ECO_FROZEN_DB) -D synth=$(ECO_SYNTH) \
	    --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(ECO_CHECKS) \
	exit $$status

eco-checks:
	status=0; \
	$(ECO_CHECKS) \
	exit $$status

test-eco: eco-kit
	tests/eco/test_kit_update.sh
	tests/eco/test_eco_checks.sh $(ECO_FROZEN_DB) $(ECO_DB)

# SPARE-CELL REHEARSAL
# A late metal-only change made with one island's spares on a routed frozen layout: a sticky flag beside the
# register file, clocked from its branch through the island's clkbuf_4. The change and its incremental route run
# in a flow variant of their own under build/spare-rehearsal, which also takes the list of used spares. Both
# layouts are then extracted with the flow's extraction, and the figures, the skew check and the spare check with
# that list are read on them. REHEARSAL_ISLAND_COMMIT names the commit whose island list made the layout
# (0b6aebf for run 29's frozen layout). One thread by default, since the rehearsal shares the machine.
REHEARSAL_DB ?= $(FROZEN_DB)
REHEARSAL_ISLAND_COMMIT ?= HEAD
REHEARSAL_CORES ?= 1
REHEARSAL_WORK = $(CURDIR)/build/spare-rehearsal
REHEARSAL_RESULTS = $(REHEARSAL_WORK)/flow/results/sky130hd/moire_tx/rehearsal
REHEARSAL_INPUT_RESULTS = $(REHEARSAL_WORK)/flow/results/sky130hd/moire_tx/rehearsal_input
REHEARSAL_ORFS = $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(REHEARSAL_WORK)/flow \
    NUM_CORES=$(REHEARSAL_CORES)

.PHONY: spare-rehearsal spare-rehearsal-route spare-rehearsal-measure

spare-rehearsal-route: $(KIT)
	test -s $(REHEARSAL_DB)
	rm -f $(REHEARSAL_RESULTS)/6_* $(REHEARSAL_WORK)/used_spares.txt
	flow/access_retry.sh $(REHEARSAL_RESULTS)/6_rehearsal_access_nets.txt \
	    $(REHEARSAL_ORFS) FLOW_VARIANT=rehearsal run RUN_SCRIPT=$(CURDIR)/eco/spare_rehearsal.tcl \
	    RUN_LOG_NAME_STEM=6_1_rehearsal_@ATTEMPT@ \
	    REHEARSAL_SOURCE=$(abspath $(REHEARSAL_DB)) USED_SPARES=$(REHEARSAL_WORK)/used_spares.txt

spare-rehearsal-measure: $(KIT)
	test -s $(REHEARSAL_RESULTS)/6_final.odb
	git show $(REHEARSAL_ISLAND_COMMIT):flow/spare_islands.txt > $(REHEARSAL_WORK)/spare_islands.txt
	$(REHEARSAL_ORFS) FLOW_VARIANT=rehearsal run RUN_SCRIPT=$(CURDIR)/flow/extract_corners.tcl RUN_LOG_NAME_STEM=6_2_extract
	mkdir -p $(REHEARSAL_INPUT_RESULTS)
	ln -sfn $(abspath $(REHEARSAL_DB)) $(REHEARSAL_INPUT_RESULTS)/6_final.odb
	test $(REHEARSAL_INPUT_RESULTS)/6_2_extract_fast.spef -nt $(REHEARSAL_DB) || \
	    $(REHEARSAL_ORFS) FLOW_VARIANT=rehearsal_input run RUN_SCRIPT=$(CURDIR)/flow/extract_corners.tcl \
	    RUN_LOG_NAME_STEM=6_2_extract
	CLOCK_SKEW_JOBS=$(REHEARSAL_CORES) eco/spare_rehearsal_measure.sh $(REHEARSAL_WORK) $(REHEARSAL_DB) \
	    $(REHEARSAL_WORK)/spare_islands.txt

spare-rehearsal:
	$(MAKE) spare-rehearsal-route
	$(MAKE) spare-rehearsal-measure
