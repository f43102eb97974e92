# trial top level: two copies of the block from the metal-only change's views, placed and routed by
# laypnr
TRIAL := build/trial
TRIAL_TOP := peafowl_nic_trial
TRIAL_VIEWS ?= build/$(DESIGN)_metal/views

# the trial's stages hash the whole configuration beside their own inputs and settings
CONFIG_FILES := Makefile tools/flow.mk flow/config.mk
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | sed 's| .*/| |'; printf '%s\n' $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# each corner's cells and its own timing model of the block
trial_libs = $(subst _$(LIB_CORNER)_,_$(1)_,$(CELL_LIBS)) $(TRIAL_VIEWS)/$(DESIGN)_$(1).lib

TRIAL_ENV = TRIAL_DIR=$(CURDIR)/trial TRIAL_VIEWS=$(TRIAL_VIEWS) TRIAL_SDC=$(CURDIR)/trial/trial.sdc \
  NETLIST=$(TRIAL)/$(TRIAL_TOP).v TRIAL_LEF_FILES="$(TRIAL_LEF_FILES)" \
  TRIAL_LIBS_SS="$(call trial_libs,SS)" TRIAL_LIBS_TT="$(call trial_libs,TT)" TRIAL_LIBS_FF="$(call trial_libs,FF)"

# the abstract's run-time copy: the placer takes a block as its SIZE, so SIZE is cut to the west
# part of the L
TRIAL_ABSTRACT := $(TRIAL)/lef/$(DESIGN).lef
TRIAL_LEF_FILES = $(LEF_DIR)/asap7_tech_1x_201209.lef $(VT_FLAVOURS:%=$(LEF_DIR)/asap7sc7p5t_28_%_1x_220121a.lef) $(TRIAL_ABSTRACT)
TRIAL_SCRIPTS := $(wildcard trial/*.tcl)
# the trial's constraints and what the views add to them, read by every stage that times the top
TRIAL_CONSTRAINTS = trial/trial.sdc $(TRIAL_VIEWS)/$(DESIGN)_top.sdc

.PHONY: trial trial-check trial-check-case trial-notch-probe
trial: $(TRIAL)/final/$(TRIAL_TOP).def $(TRIAL)/final/spef.done trial-check $(TRIAL)/trial.png

$(TRIAL)/$(TRIAL_TOP).v: $(TRIAL_VIEWS)/$(DESIGN).pins.csv trial/top.py
	@mkdir -p $(@D)
	$(PYTHON) trial/top.py $< -o $@

$(TRIAL_ABSTRACT): $(TRIAL_VIEWS)/$(DESIGN).lef trial/abstract_lef.py
	@mkdir -p $(@D)
	$(PYTHON) trial/abstract_lef.py --abstract $< --cut-size -o $@

$(TRIAL)/floorplan/inputs.sha256: $(TRIAL)/$(TRIAL_TOP).v $(TRIAL_ABSTRACT) $(TRIAL_CONSTRAINTS) $(TRIAL_SCRIPTS) \
  $(CONFIG_FILES) tools/trial.mk FORCE
	$(call hash_inputs,"$(TRIAL_LEF_FILES)" "$(call trial_libs,SS)")
$(TRIAL)/place/inputs.sha256: $(TRIAL)/floorplan/$(TRIAL_TOP).odb $(TRIAL_CONSTRAINTS) $(TRIAL_SCRIPTS) $(CONFIG_FILES) tools/trial.mk FORCE
	$(call hash_inputs,"$(call trial_libs,SS)" "$(call trial_libs,FF)")
$(TRIAL)/cts/inputs.sha256: $(TRIAL)/place/$(TRIAL_TOP).odb $(TRIAL_CONSTRAINTS) $(TRIAL_SCRIPTS) $(CONFIG_FILES) tools/trial.mk FORCE
	$(call hash_inputs,"$(call trial_libs,SS)" "$(call trial_libs,FF)")
$(TRIAL)/route/inputs.sha256: $(TRIAL)/cts/$(TRIAL_TOP).odb $(TRIAL_CONSTRAINTS) $(TRIAL_SCRIPTS) $(CONFIG_FILES) tools/trial.mk FORCE
	$(call hash_inputs,"$(call trial_libs,SS)" "$(call trial_libs,FF)")
$(TRIAL)/final/inputs.sha256: $(TRIAL)/route/$(TRIAL_TOP).odb $(TRIAL_SCRIPTS) $(CONFIG_FILES) tools/trial.mk FORCE
	$(call hash_inputs,"$(call trial_libs,SS)" "$(call trial_libs,TT)" "$(call trial_libs,FF)")

# one laypnr session a stage, each saving its database, DEF and netlist
$(TRIAL)/floorplan/$(TRIAL_TOP).odb: $(TRIAL)/floorplan/inputs.sha256
	@echo "laypnr trial/floorplan.tcl"
	@$(TRIAL_ENV) STAGE_DIR=$(@D) laypnr -exit trial/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }

$(TRIAL)/place/$(TRIAL_TOP).odb: $(TRIAL)/place/inputs.sha256
	@echo "laypnr trial/place.tcl"
	@$(TRIAL_ENV) STAGE_DIR=$(@D) START_DB=$(TRIAL)/floorplan/$(TRIAL_TOP).odb \
	  laypnr -exit trial/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	@grep '^notch' $(@D)/place.log | tail -2

$(TRIAL)/cts/$(TRIAL_TOP).odb: $(TRIAL)/cts/inputs.sha256
	@echo "laypnr trial/cts.tcl"
	@$(TRIAL_ENV) STAGE_DIR=$(@D) START_DB=$(TRIAL)/place/$(TRIAL_TOP).odb \
	  laypnr -exit trial/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	@grep '^clock offset' $(@D)/cts.log | tail -4

$(TRIAL)/route/$(TRIAL_TOP).odb: $(TRIAL)/route/inputs.sha256
	@echo "laypnr trial/route.tcl"
	@$(TRIAL_ENV) STAGE_DIR=$(@D) START_DB=$(TRIAL)/cts/$(TRIAL_TOP).odb \
	  laypnr -exit trial/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@grep '^route:' $(@D)/route.log

$(TRIAL)/final/$(TRIAL_TOP).def: $(TRIAL)/final/inputs.sha256
	@echo "laypnr trial/finish.tcl"
	@$(TRIAL_ENV) STAGE_DIR=$(@D) START_DB=$(TRIAL)/route/$(TRIAL_TOP).odb \
	  laypnr -exit trial/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	@grep '^supply:.*covered' $(@D)/finish.log

# parasitics of the top's nets and the clock offsets, one session a corner
$(TRIAL)/final/spef.done: $(TRIAL)/final/$(TRIAL_TOP).def $(TRIAL_CONSTRAINTS)
	@for corner in SS TT FF; do \
	  $(TRIAL_ENV) CORNER=$$corner STAGE_DIR=$(@D) START_DB=$(@D)/$(TRIAL_TOP).odb \
	    laypnr -exit trial/extract.tcl > $(@D)/extract_$$corner.log 2>&1 || { tail -20 $(@D)/extract_$$corner.log; exit 1; }; \
	  grep '^clock offset' $(@D)/extract_$$corner.log; \
	done
	@touch $@

# every signal pin of both copies reached by a routed wire
trial-check: $(TRIAL)/final/$(TRIAL_TOP).def
	$(PYTHON) trial/check_pins.py $< --lef $(TRIAL_VIEWS)/$(DESIGN).lef > $(TRIAL)/check_pins.txt; \
	  status=$$?; tail -1 $(TRIAL)/check_pins.txt; exit $$status

# the check must fail on the routed layout with one net's wire removed
trial-check-case: $(TRIAL)/final/$(TRIAL_TOP).def
	$(PYTHON) trial/cut_wire.py $< --net p0_xport_hdr_valid -o $(TRIAL)/check_case.def
	@$(PYTHON) trial/check_pins.py $(TRIAL)/check_case.def --lef $(TRIAL_VIEWS)/$(DESIGN).lef > $(TRIAL)/check_case.txt; \
	  status=$$?; test $$status -eq 1 || { echo "check_pins: exit $$status on the cut wire, expected 1"; exit 1; }
	@grep '^FAIL' $(TRIAL)/check_case.txt
	@echo "check_pins: the cut wire fails as expected"

# the blocks drawn from the late change's abstract, with the top's signal wires
$(TRIAL)/trial.png: $(TRIAL)/final/$(TRIAL_TOP).def scripts/picture.py
	$(PICTURE) $(TRIAL_VIEWS)/$(DESIGN).lef --def $< --wires --die-width 1500 --title "$(TRIAL_TOP) with $(TRIAL_VIEWS): routed" \
	  -o $@ > $(TRIAL)/picture.log 2>&1 || { tail -5 $(TRIAL)/picture.log; exit 1; }

# placement of the stand-ins with the abstract as written, and with an OVERLAP obstruction
trial-notch-probe: $(TRIAL)/$(TRIAL_TOP).v
	@mkdir -p $(TRIAL)/notch_probe
	$(PYTHON) trial/abstract_lef.py --abstract $(TRIAL_VIEWS)/$(DESIGN).lef --overlap $(LEF_DIR)/asap7_tech_1x_201209.lef \
	  --tech-output $(TRIAL)/notch_probe/asap7_tech_overlap.lef -o $(TRIAL)/notch_probe/$(DESIGN)_overlap.lef
	@$(TRIAL_ENV) TRIAL_LEF_FILES="$(subst $(TRIAL_ABSTRACT),$(TRIAL_VIEWS)/$(DESIGN).lef,$(TRIAL_LEF_FILES))" \
	  laypnr -exit trial/notch_probe.tcl > $(TRIAL)/notch_probe/as_written.log 2>&1 || true
	@$(TRIAL_ENV) TRIAL_LEF_FILES="$(TRIAL)/notch_probe/asap7_tech_overlap.lef $(VT_FLAVOURS:%=$(LEF_DIR)/asap7sc7p5t_28_%_1x_220121a.lef) $(TRIAL)/notch_probe/$(DESIGN)_overlap.lef" \
	  laypnr -exit trial/notch_probe.tcl > $(TRIAL)/notch_probe/overlap.log 2>&1 || true
	@grep -H '^notch\|^rows\|TAP-000\|DPL-00' $(TRIAL)/notch_probe/*.log
