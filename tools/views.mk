# Hand-off views of the final layout, written by laypnr

VIEWS_DIR ?= build/views
VIEWS_RESULTS ?= build/flow/results/ihp-sg13g2/sandfish/base
VIEWS_WORK ?= $(VIEWS_DIR)/work
VIEWS_EXTRACTION ?= $(VIEWS_WORK)/extraction
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift capture
VIEWS_SESSION = laypnr -no_init -no_splash -exit

VIEWS_FILES = $(VIEWS_DIR)/sandfish.gds $(VIEWS_DIR)/sandfish.lef $(VIEWS_DIR)/sandfish.v $(VIEWS_DIR)/sandfish.pg.v \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sandfish_$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sandfish_$(corner).spef $(VIEWS_DIR)/sandfish_$(corner).lib)
VIEWS_COMMITTED = views/sandfish.lef $(foreach corner,$(VIEWS_CORNERS),views/sandfish_$(corner).lib)

.PHONY: views views-update

views: $(VIEWS_FILES)
	@! grep -l laypnr $(VIEWS_DIR)/*.lef $(VIEWS_DIR)/*.lib $(VIEWS_DIR)/*.sdc || \
	  { echo "views: FAIL a view names the router"; exit 1; }
	@echo "views: $(words $(VIEWS_FILES)) views in $(VIEWS_DIR)"

# Copy the views that the repository keeps
views-update: views
	cp $(VIEWS_COMMITTED:views/%=$(VIEWS_DIR)/%) views/

# The final layout of the frozen flow, built only where it is missing
ifeq ($(VIEWS_RESULTS),build/flow/results/ihp-sg13g2/sandfish/base)
$(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.def $(VIEWS_RESULTS)/6_final.gds &:
	$(MAKE) final
endif

# Sealed and filled GDS
$(VIEWS_DIR)/sandfish.gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Abstract, netlists and mode constraints in one session
$(VIEWS_DIR)/sandfish.lef $(VIEWS_DIR)/sandfish.v $(VIEWS_DIR)/sandfish.pg.v $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sandfish_$(mode).sdc) &: \
    $(VIEWS_RESULTS)/6_final.odb $(foreach mode,$(VIEWS_MODES),constraints/sandfish_$(mode).sdc) flow/write_views.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_CONSTRAINTS=constraints \
	  $(VIEWS_SESSION) flow/write_views.tcl > $(VIEWS_WORK)/views.log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/views.log; exit 1; }
	@grep "^views:" $(VIEWS_WORK)/views.log

# Parasitics of each corner from the sign-off extraction
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_EXTRACTION)/parasitics/$(corner).spef) &: $(VIEWS_RESULTS)/6_final.def
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j 4 --out $(VIEWS_EXTRACTION)

$(VIEWS_DIR)/sandfish_%.spef: $(VIEWS_EXTRACTION)/parasitics/%.spef
	cp $< $@

# The timing models drop the board drivers, which name the slow library and would count into every arc
$(VIEWS_WORK)/model_func.sdc: $(VIEWS_DIR)/sandfish_func.sdc
	@mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@

# Timing model of each corner in a session of its own
$(VIEWS_DIR)/sandfish_%.lib: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_WORK)/model_func.sdc $(VIEWS_DIR)/sandfish_%.spef flow/write_timing_model.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS_CORNER=$* VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_func.sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/sandfish_$*.spef VIEWS_LIBRARY=$@ \
	  $(VIEWS_SESSION) flow/write_timing_model.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }
	@grep "^views:" $(VIEWS_WORK)/model_$*.log
