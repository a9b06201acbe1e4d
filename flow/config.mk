# Yasso-MRC on IHP SG13G2, OpenROAD-flow-scripts settings by stage

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2

export DESIGN_NAME = yasso_mrc
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/yasso_mrc.sdc

# SRAM views, Liberty from the run-time copies that the Makefile writes
SRAM_LIBS := $(WORK_HOME)/sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_TYP_LIBS = $(SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIBS)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIBS)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Timing corners
# Every estimate takes sign-off's capacitance scaling per corner and the
# technology LEF's cut resistance (flow/set_rc.tcl).
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Repair margins
# Hold repair keeps 0.08 ns over the SDC's uncertainty. At 0.05 ns the
# first routed pass missed hold by up to 0.03 ns at the fast corner. The
# repairs after the tree and at global route see it on estimates, which read
# hold at the macro address pins up to 0.1 ns better than routed, so hold is
# repaired once more on the extracted detailed routes (flow/route_repair.tcl).
export HOLD_SLACK_MARGIN ?= 0.08
# Setup repair keeps 0.1 ns for the detours that detailed routing adds to
# the global routes, which the estimates can't see.
export SETUP_SLACK_MARGIN ?= 0.1
# Electrical repair aims 10% under each limit. On r07 the macro input pins
# (limit 0.595 ns) came out up to 6% over once routed and extracted, on
# nets whose routed wire ran longer than its estimate.
export SLEW_MARGIN ?= 10
export CAP_MARGIN ?= 10

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_REPEATABLE_BUILD = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8000

# Floorplan
export REMOVE_ABC_BUFFERS = 1
export FLOOR_UTILIZATION = 0.53
export FLOOR_ASPECT_RATIO = 1.5
export FLOOR_MARGIN = 30
# The outline frozen at RTL freeze (die 2919.36 x 1946.70 um, the
# specification's goal). The register read in partial words added cell
# area, and sized from it the die had grown to 2921.76 um.
export FLOOR_CORE_SIZE = 2858.88 1886.22
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl

# Placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_start.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize_end.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_check.tcl
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair may size a cell to another footprint, since detailed placement
# follows every repair. The platform holds sizing to one footprint, which
# left repair unable to size up a driver, and 1.97 ns slews on the long
# BIST enable lines behind it. The platform's own setting comes later, hence
# the override.
override export MATCH_CELL_FOOTPRINT = 0

# Clock tree
# The trunk, the taps and the leaf trees are built ahead of the flow's tree
# step (flow/clock_tree.tcl, flow/leaf_trees.tcl), which then adds nothing.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl

# Timing repair after the tree is left to a POST_CTS_TCL that reads the
# constraints again with the tree built. The flow unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_CONSTRAINTS := $(SDC_FILE)

# Global route
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_rules.tcl

# Antenna diodes at the SRAMs
# flow/route_rules.tcl ends by placing a diode beside each SRAM input and
# beside each cell input that an SRAM output drives (flow/macro_diodes.tcl).
# A diode pin counts against the fanout limit in the kit's Liberty, and not
# in sign-off's count, so the flow reads copies with its fanout load at 0
# (the Makefile writes them). Every stage reads these copies; the first
# diodes come here.
export SLOW_LIB_FILES = $(WORK_HOME)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(WORK_HOME)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(WORK_HOME)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# Repair again on the global routes, because the estimates still read the
# long channel nets light.
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
# Decap cells break M1.b next to routed wires, so the rows are filled with
# plain filler cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_names.tcl

# Post-route repair
# After the trunk widening, flow/route_repair.tcl repairs setup, hold,
# antennas and the electrical limits to the margins above on parasitics
# extracted as sign-off extracts, in rounds that end when one finds nothing
# to repair. Each round routes again only the nets that it changed, with
# every other net held, in at most REPAIR_ROUTE_ITERATIONS passes.
export ROUTE_REPAIR_ROUNDS ?= 3
export REPAIR_ROUTE_ITERATIONS ?= 12
# Four attempts left one marker on a trial of release 1.4, between a held
# net routed again and one kept as routed in the attempt before, which the
# fifth keeps as routed too.
export ROUTE_REPAIR_ATTEMPTS ?= 6
