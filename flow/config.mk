export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export DESIGN_NAME = moire_tx
export DESIGN_NICKNAME = moire_tx
export PLATFORM = sky130hd

# SOURCES
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/flow/moire_tx.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM VIEWS
# Run-time copies from flow/runtime_kit.py: Liberty without the 0.04 ns pin limit, LEF with antenna areas.
KIT_DIR = $(PROJECT_DIR)/build/kit
SRAM_LIBS = $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
            $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                         $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
                        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# CORNERS
# The SRAMs have only a typical view, which stands in at both corners with its own derate in the SDC.
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Flops only from families with a scan twin, so that every flop can join a chain.
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 \
                        sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__dfxbp_2 \
                        sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__dfrbp_2 \
                        sky130_fd_sc_hd__dfsbp_1 sky130_fd_sc_hd__dfsbp_2 \
                        sky130_fd_sc_hd__dfbbp_1 sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__dfbbn_2 \
                        sky130_fd_sc_hd__dfrtn_1 \
                        sky130_fd_sc_hd__sedfxtp_1 sky130_fd_sc_hd__sedfxtp_2 sky130_fd_sc_hd__sedfxtp_4 \
                        sky130_fd_sc_hd__sedfxbp_1 sky130_fd_sc_hd__sedfxbp_2

# SYNTHESIS
# Units keep their hierarchy. Multipliers are Booth-encoded with the kit's full-adder cells in their
# partial-product trees, and the final carries use Kogge-Stone lookahead, because a ripple of fa_1 costs
# 1.06 ns a bit at the slow corner. This came to 87,627 cells against 122,378 with lookahead logic alone.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export ABC_CLOCK_PERIOD_IN_PS = 12500
# The sign-off comparison with the RTL could not pair 58 of the tone mapper's registers in run 10's netlist.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_canonicalize.tcl

# FLOORPLAN
# Sized from the synthesized netlist of commit 17150f5 (0.701 mm2 of cells, about 0.788 mm2 once the flops take
# their scan versions, and 1.523 mm2 of SRAMs) for 45% utilization at 1.44 to 1, with 694 rows. The bottom margin puts the tables' top
# edges 0.88 um above a multiple of 6.9 um, and the core height puts F's top edge 0.66 um above one.
export DIE_AREA = 0 0 2761.38 1945.76
export CORE_AREA = 20.24 38.08 2741.14 1925.76
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pdn_check.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export HOLD_SLACK_MARGIN = 0.05
# The stock metrics report took about three minutes a stage at this size. The project's reports stand instead.
export SKIP_REPORT_METRICS = 1
export TNS_END_PERCENT = 100

# PLACEMENT
# The logic fills about a quarter of the free core. At 0.50 a trial global route overflowed 36,061 edges, at 0.40
# 26,872 for 1% more wire (run record 04), most of it in the accumulator bank.
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The routability loop inflates cells round after round while its congestion estimate improves, and never reached
# its default target here. Run 10 stopped after three rounds without a new minimum (+66% inflation, 6.83 m of
# wire). Run 12, whose netlist differed by 26 cells, kept finding minima a hundredth apart over 22 rounds and
# stopped at +147%, with 8.45 m and 1,406 global-route overflows. The loop ends below 1.30, which runs 10 and 12
# reached in their fifth and sixth rounds.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 1.30
# Spare-cell islands for metal-only changes are placed and fixed ahead of every other cell, after the taps.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/hold_flop_sizes.tcl
# Repair leaves 12% of capacitance in hand, so that an SRAM data output still meets its 27.6 fF limit after the
# kit update's 12% increase, and 20% of slew, since the first placement left 17 pins just over 1.0 ns.
export CAP_MARGIN = 12
export SLEW_MARGIN = 20
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place_post.tcl

# The port buffers would otherwise come from the clkdlybuf4s delay family, which adds 0.38 ns at ss to every
# stream port and which the kit update bans.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4

# CLOCK TREE
# Timing is repaired in the POST hook, after the SDC is read again on the built tree. SDC_FILE is unset by then.
export PROJECT_SDC_FILE = $(PROJECT_DIR)/flow/moire_tx.sdc
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The builder's own latency balancing put chains of clkbuf_16 in front of the free registers and dummy loads on
# 1,000 leaves, all of which toggle in idle. clock_branches.tcl balances the branches with clkbuf_2 chains in
# front of their gates instead, and leaves are sized from the smaller buffers too.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -delay_buffer_derate 0 -no_insertion_delay \
                  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# GLOBAL ROUTE
# Antennas are repaired in the POST hook, with the ratio margin that the stock repair does not take.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_post.tcl
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE
# The router's antenna loop legalises its diodes in a session of its own, so the tie cells' padding is set again
# there. Without it, run 30 put a diode against a conb_1 and the post-route round's placement check stopped.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/detail_route_pre.tcl
