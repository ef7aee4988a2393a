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
export CORE_UTILIZATION = 53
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/check_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_detail_place.tcl
