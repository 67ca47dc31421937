export DESIGN_NAME = limay_pce
export DESIGN_NICKNAME = limay_pce
export PLATFORM = asap7

export LIMAY_HOME := $(abspath $(dir $(DESIGN_CONFIG))..)
export LIMAY_FLOW = $(LIMAY_HOME)/flow
export LIMAY_SDC = $(LIMAY_HOME)/constraints/limay_pce_func.sdc

# design
export VERILOG_FILES ?= $(sort $(wildcard $(LIMAY_HOME)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LIMAY_SDC)

MACROS = fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# corners: synthesis and the flow's timing at SS, repair at SS and FF. The macros have a
# typical view only, which is read at both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# threshold voltages: LVT first, so flops, clock buffers and ties are LVT. SLVT is loaded for
# timing repair and RVT for leakage recovery. DONT_USE_CELLS in flow/flow.mk keeps synthesis off
# both and placement off RVT.
export ASAP7_USE_VT = LVT SLVT RVT

# synthesis, flat. The stock adder map (FAx1, HAxp5) gives slow multipliers at this clock, so it
# is left out and ABC maps the adders with the rest of the logic. -noabc skips Yosys's own
# generic ABC pass, which the flow's liberty-mapped ABC run (speed script) replaces.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# floorplan: the outline comes from flow/outline.py, at 46% of the core
-include $(WORK_HOME)/outline.mk
export POST_FLOORPLAN_TCL = $(LIMAY_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS = $(LIMAY_FLOW)/pins.tcl
# Every pin where release 1.0 put it, so that the LEF abstract stays release 1.0's: place_pins
# followed the netlist, and release 1.2's moved pins along their edges (trial t1c's abstract
# differed from release 1.0's in 3,777 diff lines). The pins are placed at the floorplan, and
# again after the io_placement step, whose stage drops FOOTPRINT_TCL and runs place_pins.
# pins.tcl's regions, which the pins meet, only document the plan.
export FOOTPRINT_TCL = $(LIMAY_FLOW)/pins_frozen.tcl
export POST_IO_PLACEMENT_TCL = $(LIMAY_FLOW)/pins_restore.tcl
export MACRO_PLACEMENT_TCL = $(LIMAY_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export LIMAY_PORT_CHANNEL = 10
export LIMAY_FEATURE_GAP = 8
export POST_PDN_TCL = $(LIMAY_FLOW)/reserved_tracks.tcl
export PDN_TCL = $(LIMAY_FLOW)/pdn.tcl

# pins: M4 and M6 on the west and east edges, M5 on the south edge
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# signal routing stays on M1 to M7, M8 and M9 hold the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# the stock reports take minutes a stage here. flow/check_place.tcl reports the placed timing.
export SKIP_REPORT_METRICS = 1

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# One site of padding each side of every cell in global and detailed placement (and in the
# legalizations of the tree and global-route stages). Run r3's detailed routing ended its first
# pass with 18,949 violations, two thirds on M2 at pin connections in bins of 15 to 17 pins per
# um2; the padding trial recorded with run r3 lowered the densest bin by 13% for 7.5% more wire.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(LIMAY_FLOW)/release_density_cap.tcl
export POST_DETAIL_PLACE_TCL = $(LIMAY_FLOW)/supplies.tcl

# clock tree: BUFx12 throughout, clock wires on M5 to M7. The SRAM clock pins join the register
# tree afterwards, and timing is repaired in flow/cts_repair.tcl once the port budgets have been
# read against the built tree.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL = $(LIMAY_FLOW)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LIMAY_FLOW)/cts_repair.tcl
# Hold is repaired with 10 ps in hand: at 5 ps, run r4's sign-off found 12 SRAM write-data pins
# at -5.9 ps at the fast corner.
export HOLD_SLACK_MARGIN = 10

# global routing: capacity by layer, then slack and size once the flow's repair has run on the
# routed parasitics
export PRE_GLOBAL_ROUTE_TCL = $(LIMAY_FLOW)/grt_layers.tcl
# The clk leaf drivers are trimmed at the end of global route (flow/grt_trim.tcl; runs/, release
# 1.2's tree trials, trial t7d); LIMAY_LEAF_TRIM=0 leaves them as the tree stage built them.
LIMAY_LEAF_TRIM ?= 1
export POST_GLOBAL_ROUTE_TCL = $(LIMAY_FLOW)/$(if $(filter 1,$(LIMAY_LEAF_TRIM)),grt_trim.tcl,stage_report.tcl)

# final report and GDS. The macros are abstracts without layout, in the GDS as empty cells.
export PRE_FINAL_REPORT_TCL = $(LIMAY_FLOW)/final_prepare.tcl
export GDS_ALLOW_EMPTY = fake.*
