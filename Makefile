include flow/config.mk

BUILD ?= build/$(DESIGN)
PYTHON ?= python3
export FLOW_DIR := $(CURDIR)/flow
export SDC_FUNC := $(CURDIR)/constraints/func.sdc
export SDC_SHIFT := $(CURDIR)/constraints/shift.sdc
export RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# slow corner for every flavour; macros last, since their Liberty is in ns and pF
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
MACROS := fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
CELL_LIBS := $(foreach vt,$(VT_FLAVOURS:%=%VT),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(LIB_CORNER)_nldm_211120.lib.gz INVBUF_$(vt)_$(LIB_CORNER)_nldm_220122.lib.gz \
  OA_$(vt)_$(LIB_CORNER)_nldm_211120.lib.gz SIMPLE_$(vt)_$(LIB_CORNER)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(LIB_CORNER)_nldm_220123.lib))
export LIB_FILES := $(CELL_LIBS) $(MACROS:%=$(LIB_DIR)/%.lib)
export LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(VT_FLAVOURS:%=$(LEF_DIR)/asap7sc7p5t_28_%_1x_220121a.lef) $(MACROS:%=$(LEF_DIR)/%.lef)

SYNTH := $(BUILD)/synth
FLOORPLAN := $(BUILD)/floorplan
PLACE := $(BUILD)/place

.PHONY: all synth floorplan place check check-cases clean FORCE
all: place check

synth: $(SYNTH)/$(DESIGN).v
floorplan: $(FLOORPLAN)/$(DESIGN).def
place: $(PLACE)/$(DESIGN).def $(PLACE)/$(DESIGN).png

# A stage runs again only when the hash of its inputs and settings changes. The hash file is
# rewritten, and so made newer than the stage's outputs, only when its content differs.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | sed 's| .*/| |'; printf '%s\n' $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

CONFIG_FILES := Makefile tools/flow.mk flow/config.mk

$(SYNTH)/inputs.sha256: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(CONFIG_FILES) FORCE
	$(call hash_inputs,"$(RTL_FILES)" "$(LIB_FILES)" "$(DONT_USE_CELLS)" "$(READ_SLOTS)")

$(FLOORPLAN)/inputs.sha256: $(SYNTH)/$(DESIGN).v $(SDC_FUNC) $(wildcard flow/*.tcl flow/*.py) $(CONFIG_FILES) FORCE
	$(call hash_inputs,"$(LEF_FILES)")

$(PLACE)/inputs.sha256: $(FLOORPLAN)/$(DESIGN).def $(SDC_FUNC) $(wildcard flow/*.tcl) $(CONFIG_FILES) FORCE
	$(call hash_inputs,"$(LIB_FILES)")

include tools/flow.mk

# picture of the placed block, drawn by OpenROAD from the DEF
$(PLACE)/$(DESIGN).png: $(PLACE)/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE=$@ openroad -no_init -exit flow/picture.tcl > $(PLACE)/picture.log 2>&1

# floorplan and scan targets on the placed block
check: $(PLACE)/$(DESIGN).def
	$(PYTHON) scripts/check_floorplan.py $< --netlist $(SYNTH)/$(DESIGN).v | tee $(PLACE)/check_floorplan.txt

# the check must fail on a floorplan that breaks every rule, with exactly the listed misses
check-cases:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_bad.def > $(BUILD)/floorplan_bad.txt; \
	  status=$$?; test $$status -eq 1 || { echo "check_floorplan: exit $$status on the bad case, expected 1"; exit 1; }
	@grep -o '^FAIL  [a-z -]*' $(BUILD)/floorplan_bad.txt | sed 's/ *$$//' | diff - tests/cases/floorplan_bad.fails
	@echo "check_floorplan: the bad case fails as listed"

clean:
	rm -rf $(BUILD)

FORCE:

# model checking, outside continuous integration
-include model/model.mk

# the project's own checks beside sign-off
-include tools/checks.mk
