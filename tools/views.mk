# hand-off views of a routed database, read by laypnr, with OpenSTA reading each model back
# (the late change's: VIEWS_DB=build/peafowl_smbd_eco/final VIEWS_DIR=build/peafowl_smbd_eco/views)
VIEWS_DB ?= $(FINAL)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_REPORTS = $(VIEWS_DIR)/reports
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_INPUTS = $(VIEWS_DB)/$(DESIGN).odb $(VIEWS_DB)/$(DESIGN).def $(VIEWS_DB)/$(DESIGN).gds

# the cells' Liberty of one corner; the macros have a typical view only, which serves every corner
views_libs = $(subst _$(LIB_CORNER)_,_$(1)_,$(CELL_LIBS)) $(MACROS:%=$(LIB_DIR)/%.lib)

VIEWS = $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v .pins.csv \
  $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_CORNERS:%=_%.spef) $(VIEWS_MODES:%=_%.sdc) _top.sdc)

.PHONY: views-table pin-order-case

views: $(VIEWS_DIR)/manifest.txt

# the database is followed by its hash and never named as a prerequisite, because make would then
# start the flow's stages; a missing file is a failure
$(VIEWS_REPORTS)/database.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(VIEWS_INPUTS); do test -e $$file || { echo "views: $$file is missing"; exit 1; }; done
	@sha256sum $(VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(VIEWS_DIR): database changed"; fi

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_REPORTS)/database.sha256
	cp $(VIEWS_DB)/$(DESIGN).gds $@

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(VIEWS_REPORTS)/database.sha256 flow/views_abstract.tcl
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
	  laypnr -exit flow/views_abstract.tcl > $(VIEWS_REPORTS)/abstract.log 2>&1 || \
	  { tail -20 $(VIEWS_REPORTS)/abstract.log; rm -f $(VIEWS_DIR)/$(DESIGN).lef* $(VIEWS_DIR)/$(DESIGN).v; exit 1; }

$(VIEWS_DIR)/$(DESIGN).pins.csv: $(VIEWS_REPORTS)/database.sha256 scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $(VIEWS_DB)/$(DESIGN).def -o $@ > $(VIEWS_REPORTS)/pin_order.txt || \
	  { cat $(VIEWS_REPORTS)/pin_order.txt; exit 1; }
	@cat $(VIEWS_REPORTS)/pin_order.txt

# each mode's constraints, written out with the port budgets resolved against the built tree
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_REPORTS)/database.sha256 constraints/%.sdc flow/views_mode.tcl flow/corners.tcl
	VIEWS_DB=$(VIEWS_DB) MODE_SDC=constraints/$*.sdc VIEWS_SDC=$@ \
	  laypnr -exit flow/views_mode.tcl > $(VIEWS_REPORTS)/mode_$*.log 2>&1 || \
	  { tail -20 $(VIEWS_REPORTS)/mode_$*.log; rm -f $@; exit 1; }

# what a top level adds for each timing model: the models' data-arc derates and the cut scan path
$(VIEWS_DIR)/$(DESIGN)_top.sdc: $(VIEWS_REPORTS)/database.sha256 flow/views_top.sdc
	cp flow/views_top.sdc $@

# The models are written from the functional constraints without the inputs' driving cell. Its
# delay would otherwise be counted into every arc from a port, and counted again by the top's driver.
$(VIEWS_REPORTS)/model.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "views: set_driving_cell left in $@"; exit 1; }

# parasitics, port-register latency and timing model of one corner, then the model read back
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_REPORTS)/database.sha256 $(VIEWS_REPORTS)/model.sdc \
  $(VIEWS_DIR)/$(DESIGN).v flow/views_corner.tcl flow/views_readback.tcl
	CORNER=$* VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) REPORT_DIR=$(VIEWS_REPORTS) VIEWS_SDC=$(VIEWS_REPORTS)/model.sdc \
	  CORNER_LIB_FILES="$(call views_libs,$*)" \
	  laypnr -exit flow/views_corner.tcl > $(VIEWS_REPORTS)/corner_$*.log 2>&1 || \
	  { tail -20 $(VIEWS_REPORTS)/corner_$*.log; rm -f $(VIEWS_DIR)/$(DESIGN)_$*.lib $(VIEWS_DIR)/$(DESIGN)_$*.spef; exit 1; }
	LIBERTY=$(VIEWS_DIR)/$(DESIGN)_$*.lib NETLIST=$(VIEWS_DIR)/$(DESIGN).v WRAPPER=$(VIEWS_REPORTS)/readback_$*.v \
	  READBACK_INPUT=xport_hdr_valid READBACK_OUTPUT=xport_wr_valid \
	  sta -no_init -no_splash -exit flow/views_readback.tcl > $(VIEWS_REPORTS)/readback_$*.log 2>&1 || \
	  { tail -20 $(VIEWS_REPORTS)/readback_$*.log; rm -f $(VIEWS_DIR)/$(DESIGN)_$*.lib; exit 1; }
	@grep -h '^readback: ' $(VIEWS_REPORTS)/readback_$*.log

$(VIEWS_DIR)/manifest.txt: $(VIEWS)
	cd $(@D) && { echo "bytes sha256 file"; for file in $(notdir $^); do \
	  echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64) $$file"; done; } > $(@F)
	@cat $@

# the committed pin table, from the signed-off layout
views-table:
	$(PYTHON) scripts/pin_order.py $(FINAL)/$(DESIGN).def -o views/$(DESIGN).pins.csv

# the pin order must fail on pins off the outline and on two pins at one place
pin-order-case:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/pin_order.py tests/cases/pin_order_bad.def -o $(BUILD)/pin_order_bad.csv > $(BUILD)/pin_order_bad.txt; \
	  status=$$?; test $$status -eq 1 || { echo "pin_order: exit $$status on the bad case, expected 1"; exit 1; }
	@test ! -e $(BUILD)/pin_order_bad.csv || { echo "pin_order: a table was written for the bad case"; exit 1; }
	@grep -o '^FAIL  [a-z -]*' $(BUILD)/pin_order_bad.txt | sed 's/ *$$//' | diff - tests/cases/pin_order_bad.fails
	@echo "pin_order: the bad case fails as listed"
