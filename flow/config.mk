export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = lympstone_wmr
export DESIGN_NICKNAME = lympstone_wmr
export PLATFORM = asap7

# synthesis
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func_200g.sdc
export FLOW_SDC = $(SDC_FILE)

# LVT first gives the flops and the clock buffers LVT. RVT follows for
# hold and area recovery, and SLVT comes last, so the resizer reaches for
# it only on the paths that LVT cannot close.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow
# carry chains at this size. ORFS still runs its ABC delay script.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
# The netlist has no synthesis buffers, so the floorplan's sizing pass, which
# never buffers, would time nets of hundreds of loads unbuffered. The
# floorplan only strips buffers instead, and placement buffers.
export REMOVE_ABC_BUFFERS = 1

# memories
FAKERAM_NAMES = fakeram_256x128 fakeram7_64x256 fakeram_256x64
FAKERAM_LIBS = $(foreach name,$(FAKERAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(FAKERAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(FAKERAM_LIBS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIBS)

# floorplan
# The die is 1.6 times as wide as tall. The synthesis of the release 1.5 RTL
# gave 25,002 um2 of cells and macros, which fill 48% of this core. The die
# adds 8 rows above and below the core and 64 sites to the east and west, so
# the pins stand clear of the straps.
export CORE_AREA = 3.456 2.16 292.032 182.52
export DIE_AREA = 0 0 295.488 184.68
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pin_placement.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macro_placement.tcl
export MACRO_ROWS_HALO_X = 4.32
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# placement
# Spare cell groups are fixed on a grid before global placement, for
# metal-only changes ("Spare cells" in the specification derives the mix,
# the pitch and the distance). The tie cell of each group is not in the mix.
export SPARE_MIX = SDFHx1:2 XOR2x1:1 AO22x1:1 AOI21x1:1 OAI21x1:1 NAND2x1:2 NOR2x1:2 BUFx2:1 INVx1:2
export SPARE_DISTANCE = 60
export SPARE_PITCH = 21.6
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl

# chains are stitched by location once the flops have places
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place_post.tcl
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
# flow/cts.tcl builds the trees itself (flow/clock_tree.tcl) and repairs
# timing against them. From there on the flow SDC adds the scan clock to
# the 200G clocks, so that hold in shift is repaired too.
export MODE_SDC = $(PROJECT_DIR)/constraints/flow.sdc

# timing repair, after the tree and at global route
# On the worst 200 extracted endpoints of the database of record, the
# endpoints within 60 ps of failing at global route lost up to 45.9 ps to
# extraction, 35.5 ps at the 95th percentile, most of it on clock gate
# enables (scripts/grt_step.tcl). Setup is repaired 35 ps clear, and the
# ECO on the extracted database takes the rest. 10 ps of hold margin at FF
# covers the step from placement estimates to extracted wires, which moves
# short hold paths by a few ps.
export SETUP_SLACK_MARGIN = 35
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_pre.tcl

# ASAP7 has no antenna rules, so antenna repair has nothing to do.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# final report
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report_post.tcl
