# Layout flow on laypnr

# Tools and folders
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= $(shell command -v laypnr)
PNR_PICTURE_EXE ?= $(shell command -v openroad)
PNR_CORES ?= 8
PNR_WORK ?= $(CURDIR)/build/flow
PNR_NETLIST ?= $(CURDIR)/build/synth/sandfish.v
PNR_SDC ?= $(CURDIR)/constraints/sandfish_func.sdc
PNR_CONFIG = $(CURDIR)/flow/config.mk
PNR_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/sandfish/base
PNR_LOGS = $(PNR_WORK)/logs/ihp-sg13g2/sandfish/base
PNR_OBJECTS = $(PNR_WORK)/objects/ihp-sg13g2/sandfish/base

# The stock Makefile reruns synthesis unless its two outputs are marked old.
# laypnr runs every stage, so the stages pass .odb files that only it reads.
PNR_FLOW = $(MAKE) --no-print-directory -C $(PNR_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(PNR_CORES) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc
PNR_MAKE = $(PNR_FLOW) OPENROAD_EXE=$(PNR_EXE)

.PHONY: pnr-netlist pnr-floorplan pnr-global-place pnr-place pnr-picture pnr-def pnr-clean

# Take the synthesized netlist and its constraints
# Marking the two files old also hides their changes, so a new netlist removes every later stage.
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST) $(PNR_SDC)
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
