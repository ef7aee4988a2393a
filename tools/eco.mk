# Metal-only ECO of release 1.0 on laypnr

# Kept for release 1.1 only: the Makefile of commit f736170 includes this file, today's does not.

ECO_VARIANT ?= eco1
ECO_START = $(PNR_RESULTS)/6_final.odb
ECO_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/sandfish/$(ECO_VARIANT)
ECO_LOGS = $(PNR_WORK)/logs/ihp-sg13g2/sandfish/$(ECO_VARIANT)
ECO_MAKE = $(PNR_MAKE) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SESSION = laypnr -no_init -no_splash -exit

.PHONY: eco eco-route eco-finish eco-gds eco-picture

# Repaired database as the fill stage of the ECO variant
# The start is the final database of the frozen flow, built only where it is missing. The ECO keeps the
# frozen flow's constraints.
$(ECO_START):
	$(MAKE) pnr-finish

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START) eco/trunk_width.tcl scripts/clock_trunks.tcl
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(PNR_WORK)/reports/ihp-sg13g2/sandfish/$(ECO_VARIANT)
	@rm -f $(ECO_RESULTS)/6_*
	@{ ECO_START_DB=$(ECO_START) ECO_DB=$@ $(ECO_SESSION) eco/trunk_width.tcl 2>&1; echo "eco: exit $$?"; } \
	  | grep -v '^\[INFO' | tee $(ECO_LOGS)/6_0_eco.log
	@grep -qx "eco: exit 0" $(ECO_LOGS)/6_0_eco.log || { rm -f $@; echo "eco: FAIL see $(ECO_LOGS)/6_0_eco.log"; exit 1; }
	cp $(PNR_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc

eco-route: $(ECO_RESULTS)/6_1_fill.odb

# Final database, DEF and netlist of the repaired layout
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v &: $(ECO_RESULTS)/6_1_fill.odb
	@echo "eco: final database"
	$(ECO_MAKE) do-6_report
	@echo "eco: final DEF in $(ECO_RESULTS)/6_final.def"

eco-finish: $(ECO_RESULTS)/6_final.def

# Merged GDS, seal ring and kit fill, as in the frozen flow
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	@echo "eco: merged GDS"
	$(ECO_MAKE) do-gds
	$(call seal_and_fill,$(ECO_RESULTS),$(ECO_LOGS))

eco-gds: $(ECO_RESULTS)/6_final.gds

# Picture of the repaired layout
eco-picture: $(ECO_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen $(PNR_FLOW) FLOW_VARIANT=$(ECO_VARIANT) OPENROAD_EXE=$(PNR_PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=final_picture \
	  PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_IMAGE=$(PNR_WORK)/final_$(ECO_VARIANT).png run
	@echo "eco: picture in $(PNR_WORK)/final_$(ECO_VARIANT).png"

eco: eco-gds eco-picture
