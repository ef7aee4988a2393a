# Layout flow on laypnr

# Tools and folders
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= $(shell command -v laypnr)
PNR_PICTURE_EXE ?= $(shell command -v openroad)
PNR_CORES ?= 8
PNR_WORK ?= $(CURDIR)/build/flow
PNR_NETLIST ?= build/synth/sandfish.v
PNR_SDC ?= $(CURDIR)/constraints/sandfish_func.sdc
PNR_CONFIG = $(CURDIR)/flow/config.mk
PNR_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/sandfish/base
PNR_LOGS = $(PNR_WORK)/logs/ihp-sg13g2/sandfish/base
PNR_OBJECTS = $(PNR_WORK)/objects/ihp-sg13g2/sandfish/base

# The stock Makefile reruns synthesis unless its two outputs are marked old.
# laypnr runs every stage, so the stages pass .odb files that only it reads.
PNR_FLOW = $(MAKE) --no-print-directory -C $(PNR_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(PNR_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(PNR_SDC) \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc
PNR_MAKE = $(PNR_FLOW) OPENROAD_EXE=$(PNR_EXE) REPAIR_SETTINGS_TCL=$(CURDIR)/tools/repair_settings.tcl \
  MARKER_LAYERS_TCL=$(CURDIR)/tools/marker_layers.tcl

.PHONY: pnr-netlist pnr-floorplan pnr-global-place pnr-place pnr-cts pnr-grt pnr-route pnr-eco pnr-finish pnr-gds pnr-final-picture final pnr-picture pnr-def pnr-clean

# Layout scripts and settings by content
# The stock Makefile judges stages by date alone, so a changed hook or setting rewrites this file, and
# the netlist rule below then removes every later stage.
PNR_SCRIPTS = flow/config.mk tools/pnr.mk tools/trunk_layers.tcl tools/marker_layers.tcl tools/repair_settings.tcl \
  $(filter-out flow/write_views.tcl flow/write_timing_model.tcl flow/picture.tcl flow/write_def.tcl, \
    $(sort $(wildcard flow/*.tcl)))

$(PNR_WORK)/scripts.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(PNR_SCRIPTS) | cmp -s - $@ || { echo "pnr: layout scripts or settings changed"; sha256sum $(PNR_SCRIPTS) > $@; }

# Take the synthesized netlist and its constraints
# Marking the two files old also hides their changes, so a new netlist removes every later stage.
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST) $(PNR_SDC) $(PNR_WORK)/scripts.sha
	@echo "pnr: netlist $(PNR_NETLIST)"
	@echo "pnr: constraints $(PNR_SDC)"
	mkdir -p $(PNR_RESULTS) $(PNR_LOGS) $(PNR_OBJECTS) $(PNR_WORK)/reports/ihp-sg13g2/sandfish/base
	rm -f $(PNR_RESULTS)/1_synth.* $(PNR_RESULTS)/[2-6]_* $(PNR_RESULTS)/placed.def
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc

pnr-netlist: $(PNR_RESULTS)/1_2_yosys.v

# Floorplan, pads, macros and grid
pnr-floorplan: pnr-netlist
	@echo "pnr: floorplan"
	$(PNR_MAKE) floorplan

# The stage that CI runs, with the constraint, macro and grid checks
pnr-global-place: pnr-floorplan
	@echo "pnr: global placement"
	$(PNR_MAKE) $(PNR_RESULTS)/3_3_place_gp.odb

# Legal placement and the placed DEF
pnr-place: pnr-global-place
	@echo "pnr: detailed placement"
	$(PNR_MAKE) place
	@echo "pnr: placed design in $(PNR_RESULTS)/placed.def"

# Picture of the placed design, drawn by OpenROAD from the DEF
pnr-picture: pnr-place
	@echo "pnr: picture"
	QT_QPA_PLATFORM=offscreen $(PNR_FLOW) OPENROAD_EXE=$(PNR_PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_DEF=$(PNR_RESULTS)/placed.def PICTURE_IMAGE=$(PNR_WORK)/placed.png run
	@echo "pnr: picture in $(PNR_WORK)/placed.png"

# DEF of any saved stage, such as PNR_STAGE=2_floorplan
PNR_STAGE ?= 3_place
pnr-def:
	$(PNR_MAKE) RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_def \
	  STAGE_DB=$(PNR_RESULTS)/$(PNR_STAGE).odb STAGE_DEF=$(PNR_RESULTS)/$(PNR_STAGE).def run

pnr-clean:
	rm -rf $(PNR_WORK)/results $(PNR_WORK)/logs $(PNR_WORK)/objects $(PNR_WORK)/reports

# Clock tree and timing repair
# The tree builder spends skew on timing unless -max_skew bounds it, and the bound leaves room for the skew
# that routing adds below the 0.6 ns target. -latency_as_skew builds the early clock that the plan asks for
# at the falling-edge capture flops. The non-default rules are given after the tree.
PNR_CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -apply_ndr none -latency_as_skew
pnr-cts: pnr-place
	@echo "pnr: clock tree"
	$(PNR_MAKE) CTS_ARGS="$(PNR_CTS_ARGS)" cts

# Global routing with repair and antenna diodes
# trunk_layers.tcl holds the core clock trunk on TopMetal1 with laypnr's own per-net layer command.
pnr-grt: pnr-cts
	@echo "pnr: global routing"
	$(PNR_MAKE) TRUNK_LAYERS_TCL=$(CURDIR)/tools/trunk_layers.tcl $(PNR_RESULTS)/5_1_grt.odb

# Decoupling cells and detailed routing
pnr-route: pnr-grt
	@echo "pnr: detailed routing"
	$(PNR_MAKE) $(PNR_RESULTS)/5_2_route.odb

# Repair on the routed design, then the filler cells
pnr-eco: pnr-route
	@echo "pnr: repair on the routed design and filler cells"
	$(PNR_MAKE) $(PNR_RESULTS)/5_route.odb $(PNR_RESULTS)/5_route.sdc

# Final database, DEF, netlist and parasitics
pnr-finish: pnr-eco
	@echo "pnr: final database"
	$(PNR_MAKE) $(PNR_LOGS)/6_report.log
	@echo "pnr: final DEF in $(PNR_RESULTS)/6_final.def"

# GDS with the seal ring and the kit's fill
# The kit's scripts draw the seal ring around the whole die and fill every layer inside it. The Activ and
# GatPoly fill takes about 28 minutes on one core.
PNR_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
PNR_KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
# Seal ring and kit fill of a merged GDS. Arguments: results folder, logs folder
define seal_and_fill
	@echo "pnr: seal ring"
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $(1)/6_final.def) && \
	  $(PNR_KLAYOUT) -r $(PNR_KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
	  -rd input=$(1)/6_1_merged.gds -rd output=$(1)/6_2_sealed.gds \
	  > $(2)/6_2_seal.log 2>&1
	@echo "pnr: fill"
	$(PNR_KLAYOUT) -r $(PNR_KIT_SCRIPTS)/filler.py -rd output_file=$(1)/6_final.gds \
	  $(1)/6_2_sealed.gds > $(2)/6_3_fill.log 2>&1
	@echo "pnr: GDS in $(1)/6_final.gds"
endef

# The seal ring and fill are redone only when the final DEF or the fill settings change, since the merged GDS
# carries its own date and the fill takes most of the stage.
PNR_GDS_INPUTS = $(PNR_RESULTS)/6_final.def $(CURDIR)/flow/fill.json $(PNR_KIT_SCRIPTS)/sealring.py $(PNR_KIT_SCRIPTS)/filler.py
pnr-gds: pnr-finish
	@if [ -f $(PNR_RESULTS)/6_final.gds ] && sha256sum $(PNR_GDS_INPUTS) | cmp -s - $(PNR_RESULTS)/6_final.gds.sha; then \
	  echo "pnr: GDS in $(PNR_RESULTS)/6_final.gds is up to date"; \
	else \
	  echo "pnr: merged GDS"; \
	  rm -f $(PNR_RESULTS)/6_final.gds.sha; \
	  $(PNR_MAKE) $(PNR_RESULTS)/6_1_merged.gds && \
	  $(MAKE) --no-print-directory pnr-seal-and-fill && \
	  sha256sum $(PNR_GDS_INPUTS) > $(PNR_RESULTS)/6_final.gds.sha; \
	fi

.PHONY: pnr-seal-and-fill
pnr-seal-and-fill:
	$(call seal_and_fill,$(PNR_RESULTS),$(PNR_LOGS))

# Picture of the final layout
pnr-final-picture: pnr-finish
	@echo "pnr: final picture"
	QT_QPA_PLATFORM=offscreen $(PNR_FLOW) OPENROAD_EXE=$(PNR_PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=final_picture \
	  PICTURE_DEF=$(PNR_RESULTS)/6_final.def PICTURE_IMAGE=$(PNR_WORK)/final.png run
	@echo "pnr: picture in $(PNR_WORK)/final.png"

# Sealed and filled chip with its picture
final: pnr-gds pnr-final-picture
