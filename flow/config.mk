# Sandfish layout settings

export DESIGN_NAME = sandfish
export DESIGN_NICKNAME = sandfish
export PLATFORM = ihp-sg13g2
FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Corners
export CORNERS = slow fast

# Cells
# Every port is a pad, so repairs neither use pad cells nor buffer the ports.
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1
export REMOVE_ABC_BUFFERS = 1

# Synthesis
export POST_SYNTH_TCL = $(FLOW_DIR)/check_constraints.tcl

# Floorplan
# Square die fixed at RTL freeze (specification, RTL freeze); the utilization is reported
export DIE_SIDE = 2691.84
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
# The macro script draws its own keep-outs, so the macro placer adds none.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_detail_place.tcl

# Clock tree
# Timing repair runs after the constraints are read again on the built tree. The flow unsets SDC_FILE
# before this stage, so the repair reads its own copy of the path.
export FUNC_SDC_FILE := $(SDC_FILE)
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
# The extracted routes read the merge's window loop up to 0.75 ns slower than the placement's estimate.
export SETUP_SLACK_MARGIN = 0.3

# Global routing
# Clock nets above the last buffer level get their layers and the double-width rule here.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/clock_routing.tcl

# Detailed routing
# Antennas are repaired by the hook after routing: diodes first, then jumpers on the layer above where no
# diode fits. TopMetal1, which carries no signal, is closed to the router outside the clk trunk.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl

# Filler cells
# Decoupling cells are placed before detailed routing, so the fillers after it are plain fill cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Repair on the routed design
# The repair runs as the first step of the filler stage, so the fillers go in after its new cells.
# It also routes again the nets at the router's markers, with tie nets at a memory's pins lifted off Metal1.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl

# Metal fill
# The database gets metal fill on Metal1 to Metal5 from fill.json, and the GDS then gets the kit's fill inside
# the seal ring, Activ, GatPoly and the top metals included. The kit's fill alone left 800 um windows over the
# logic at 18% on Metal2 (25% is the least), because it keeps wide gaps between its squares. fill.json packs
# shapes down to 1 um at 0.42 um spacing, except on Metal5, where that raised the global density over 60%.
# The top metals are left to the kit, since two fills there came closer than the 3 um that TopMetal1 fill
# needs (TM1Fil.b). The platform sets FILL_CONFIG after this file is read, hence the override.
export USE_FILL = 1
override export FILL_CONFIG = $(FLOW_DIR)/fill.json
