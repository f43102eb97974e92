include flow/config.mk

BUILD ?= build/$(DESIGN)
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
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
export FAST_LIB_FILES := $(subst _$(LIB_CORNER)_,_FF_,$(CELL_LIBS)) $(MACROS:%=$(LIB_DIR)/%.lib)
export LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(VT_FLAVOURS:%=$(LEF_DIR)/asap7sc7p5t_28_%_1x_220121a.lef) $(MACROS:%=$(LEF_DIR)/%.lef)
# the kit's cell layouts; the SRAMs have no GDS and stay black boxes
export GDS_FILES := $(VT_FLAVOURS:%=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_%_220121a.gds)

SYNTH := $(BUILD)/synth
FLOORPLAN := $(BUILD)/floorplan
PLACE := $(BUILD)/place
CTS := $(BUILD)/cts
ROUTE := $(BUILD)/route
FINAL := $(BUILD)/final
SIGNOFF_OUT ?= build/signoff/$(DESIGN)

.PHONY: all synth floorplan place cts route final signoff check check-final check-cases check-spare-case clean views eco-views eco-picture FORCE
all: final check views eco eco-views eco-picture metal metal-views metal-picture r32 r32-views r32-picture \
  revb revb-views revb-picture

synth: $(SYNTH)/$(DESIGN).v
floorplan: $(FLOORPLAN)/$(DESIGN).def
place: $(PLACE)/$(DESIGN).def $(PLACE)/$(DESIGN).png
cts: $(CTS)/$(DESIGN).def
route: $(ROUTE)/$(DESIGN).def
final: $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).png

# A stage runs again only when its hash changes. The hash holds the values of the variables that
# its recipes name or their scripts read, the recipes as written, and the content of its inputs
# and of every script that runs or is sourced. The hash file is rewritten, and so made newer than
# the stage's outputs, only when its content differs.
STAGE_READS := $(shell $(PYTHON) scripts/stage_reads.py CURDIR=$(CURDIR) FLOW_DIR=$(FLOW_DIR) \
  PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
  --makefiles Makefile $(wildcard tools/*.mk))
STAGE_READS_STATUS := $(.SHELLSTATUS)

# files or variables that the recipes read: $(call stage_reads,RECIPES,file|var)
stage_reads = $(sort $(foreach recipe,$(1),$(patsubst $(recipe):$(2):%,%,$(filter $(recipe):$(2):%,$(STAGE_READS)))))

# The thread count is left out because it changes run time only: the routed DEF of the base with
# the spare array was the same at 4 and at 8 threads (Spare array in the base, Routing).
HASH_IGNORED := THREADS

# stage_hash: the recipes' names, then files that are read but never built from here. A change
# is reported with the settings and files that differ, or "recipe". Where the reads could not be
# listed, every stage stops before its hash is written and the other targets still run.
define stage_hash
	@test $(STAGE_READS_STATUS) = 0 || { echo "$(@D): scripts/stage_reads.py failed, so the stage cannot be hashed"; exit 1; }
	$(shell mkdir -p $(@D))$(file >$@.new)$(foreach name,$(filter-out $(HASH_IGNORED),$(call stage_reads,$(1),var)),$(file >>$@.new,$(name)=$($(name))))$(foreach recipe,$(1),$(file >>$@.new,$(value $(recipe)_recipe)))
	@for file in $(2); do test -e $$file || { echo "$(@D): $$file is missing"; exit 1; }; done
	@sha256sum $(filter-out FORCE,$^) $(2) | sed 's| .*/| |' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  echo "$(@D): inputs changed$$(test -e $@ && awk -f scripts/hash_changes.awk $@ $@.new)"; mv $@.new $@; fi
endef

$(SYNTH)/inputs.sha256: $(RTL_FILES) $(LIB_FILES) $(call stage_reads,synth,file) FORCE
	$(call stage_hash,synth)

$(FLOORPLAN)/inputs.sha256: $(SYNTH)/$(DESIGN).v $(LEF_FILES) $(LIB_FILES) $(call stage_reads,floorplan,file) FORCE
	$(call stage_hash,floorplan)

$(PLACE)/inputs.sha256: $(FLOORPLAN)/$(DESIGN).def $(LEF_FILES) $(LIB_FILES) $(call stage_reads,place,file) FORCE
	$(call stage_hash,place)

$(CTS)/inputs.sha256: $(PLACE)/$(DESIGN).def $(LIB_FILES) $(FAST_LIB_FILES) $(call stage_reads,cts,file) FORCE
	$(call stage_hash,cts)

$(ROUTE)/inputs.sha256: $(CTS)/$(DESIGN).def $(LIB_FILES) $(FAST_LIB_FILES) $(call stage_reads,route,file) FORCE
	$(call stage_hash,route)

# the stream is part of the final stage
$(FINAL)/inputs.sha256: $(ROUTE)/$(DESIGN).def $(LEF_FILES) $(LIB_FILES) $(GDS_FILES) \
  $(call stage_reads,finish stream,file) FORCE
	$(call stage_hash,finish stream)

include tools/flow.mk

# pictures of the placed and the routed block, drawn from the DEF by KLayout's Python
PICTURE = $(KLAYOUT_PYTHON) scripts/picture.py --lef $(LEF_FILES)

$(PLACE)/$(DESIGN).png: $(PLACE)/$(DESIGN).def scripts/picture.py
	$(PICTURE) --def $< --title "$(DESIGN): placed" -o $@ > $(PLACE)/picture.log 2>&1 || { tail -5 $(PLACE)/picture.log; exit 1; }

$(FINAL)/$(DESIGN).png: $(FINAL)/$(DESIGN).def scripts/picture.py
	$(PICTURE) --def $< --title "$(DESIGN): routed" -o $@ > $(FINAL)/picture.log 2>&1 || { tail -5 $(FINAL)/picture.log; exit 1; }

# layout: the routed DEF with the kit's cell layouts
define stream_recipe
	$(KLAYOUT_PYTHON) flow/stream.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) \
	  --gds $(GDS_FILES) -o $@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
endef

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def flow/stream.py
	$(stream_recipe)

# The whole sign-off of the block, then of its late change, of the metal-only change, of the
# derivative at 32 read slots and of revision B, each on its layout with the core-reset fix, one run
# at a time, each followed by the project's own checks on the same database. Every step runs, and
# the target fails at the end if any of them failed. A release is checked with SIGNOFF_FLAGS=--release.
# own checks on a layout that a change made from a signed-off one: $(call change_checks,BUILD,NAME),
# and the logs of earlier metal-only changes of it as a third argument
change_checks = CHECKS=build/checks/$(2) CHECK_RTL_ROOT=$(1)/src EQUIV_NETLIST=$(1)/final/$(DESIGN).v \
  EQUIV_SPARE_LOGS="$(3)" \
  EQUIV_STAGES=$(1)/synth/stages SCAN_NETLIST=$(1)/final/$(DESIGN).v GATES_DEF=$(1)/final/$(DESIGN).def \
  GATES_LOG=$(1)/final/eco.log SLVT_NETLISTS="$(1)/synth/$(DESIGN).v $(1)/final/$(DESIGN).def" \
  SKEW_DEF=$(1)/final/$(DESIGN).def
FIX_CHECKS = $(call change_checks,build/$(DESIGN)_fix,fix)
ECO_CHECKS = $(call change_checks,build/$(DESIGN)_eco_fix,eco_fix)
METAL_CHECKS = $(call change_checks,build/$(DESIGN)_metal_fix,metal_fix,build/$(DESIGN)_metal/final/eco.log)

.PHONY: fix-checks eco-fix-checks metal-fix-checks
fix-checks:
	$(MAKE) --no-print-directory -k checks check $(FIX_CHECKS)

eco-fix-checks:
	$(MAKE) --no-print-directory -k checks $(ECO_CHECKS)

metal-fix-checks:
	$(MAKE) --no-print-directory -k checks $(METAL_CHECKS)

signoff: final
	@failed=""; \
	$(MAKE) --no-print-directory fix fix-views || failed="$$failed fix"; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory fix-checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory eco eco-fix eco-fix-views || failed="$$failed eco"; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)_eco || failed="$$failed eco-sign-off"; \
	$(MAKE) --no-print-directory eco-fix-checks || failed="$$failed eco-checks"; \
	$(MAKE) --no-print-directory metal metal-fix metal-fix-views || failed="$$failed metal"; \
	signoff run signoff/$(DESIGN)_metal.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)_metal || failed="$$failed metal-sign-off"; \
	$(MAKE) --no-print-directory metal-fix-checks || failed="$$failed metal-checks"; \
	$(MAKE) --no-print-directory r32 r32-fix r32-fix-views || failed="$$failed r32"; \
	signoff run signoff/$(DESIGN)_r32.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)_r32 || failed="$$failed r32-sign-off"; \
	$(MAKE) --no-print-directory r32-fix-checks || failed="$$failed r32-checks"; \
	$(MAKE) --no-print-directory revb revb-fix revb-fix-views || failed="$$failed revb"; \
	signoff run signoff/$(DESIGN)_revb.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)_revb || failed="$$failed revb-sign-off"; \
	$(MAKE) --no-print-directory revb-fix-checks || failed="$$failed revb-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: every step passed"

# floorplan, scan and spare-array targets on the placed block; the report is written first so that
# the check's own exit status ends the recipe
CHECK_FLOORPLAN_ARGS ?=
check: $(PLACE)/$(DESIGN).def
	@$(PYTHON) scripts/check_floorplan.py $< --netlist $(SYNTH)/$(DESIGN).v $(CHECK_FLOORPLAN_ARGS) > $(PLACE)/check_floorplan.txt; \
	  status=$$?; cat $(PLACE)/check_floorplan.txt; exit $$status

# the spare array and the chains on the routed block
check-final: $(FINAL)/$(DESIGN).def
	@$(PYTHON) scripts/check_floorplan.py $< --stage final > $(FINAL)/check_floorplan.txt; \
	  status=$$?; cat $(FINAL)/check_floorplan.txt; exit $$status

# the check must exit 1 on a bad input with exactly the misses listed beside it
define floorplan_case
	@$(PYTHON) scripts/check_floorplan.py $(2) > $(1); status=$$?; \
	  test $$status -eq 1 || { echo "check_floorplan: exit $$status on $(1), expected 1"; exit 1; }
	@grep -o '^FAIL  [a-z -]*' $(1) | sed 's/ *$$//' | diff - $(3)
endef

# a floorplan that breaks every rule, held as placed and as final with two of its spares used
FINAL_BAD := tests/cases/floorplan_bad.def --stage final --used tests/cases/floorplan_bad_used.txt
check-cases:
	@mkdir -p $(BUILD)
	$(call floorplan_case,$(BUILD)/floorplan_bad.txt,tests/cases/floorplan_bad.def,tests/cases/floorplan_bad.fails)
	$(call floorplan_case,$(BUILD)/floorplan_bad_final.txt,$(FINAL_BAD),tests/cases/floorplan_bad_final.fails)
	@echo "check_floorplan: the bad case fails as listed"

# the placed block with one spare group taken out
check-spare-case: $(PLACE)/$(DESIGN).def
	@mkdir -p $(BUILD)/spare_case
	sed -f tests/cases/spare_group_removed.sed $< > $(BUILD)/spare_case/$(DESIGN).def
	$(call floorplan_case,$(BUILD)/spare_case/check_floorplan.txt,$(BUILD)/spare_case/$(DESIGN).def,tests/cases/spare_group_removed.fails)
	@echo "check_floorplan: the placed block without the group fails as listed"

# the stage hashes must stop on the settings that a script reads in ways they cannot follow, with
# exactly the misses listed beside the case
.PHONY: stage-reads-case
stage-reads-case:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/stage_reads.py FLOW_DIR=$(FLOW_DIR) --makefiles tests/cases/stage_reads_bad.mk \
	  > $(BUILD)/stage_reads_bad.txt 2>&1; echo $$? > $(BUILD)/stage_reads_bad.txt.status; cat $(BUILD)/stage_reads_bad.txt
	$(call expect_misses,$(BUILD)/stage_reads_bad.txt,stage_reads,tests/cases/stage_reads_bad.fails)

clean:
	rm -rf $(BUILD)

FORCE:

# model checking, outside continuous integration
-include model/model.mk

# the hand-off views of the late change's database
eco-views:
	$(MAKE) --no-print-directory views VIEWS_DB=$(ECO_FINAL) VIEWS_DIR=$(ECO_BUILD)/views

# the project's own checks beside sign-off
-include tools/checks.mk

# the late change on the signed-off database
-include tools/eco.mk

# the spare array on the late change's routed block: spares named in ECO_SPARES_USED may be joined,
# and the reach counts the groups that are still free
ECO_SPARES_USED ?=
.PHONY: check-eco-final
check-eco-final: $(ECO_FINAL)/$(DESIGN).def
	@$(PYTHON) scripts/check_floorplan.py $< --stage final $(if $(ECO_SPARES_USED),--used $(ECO_SPARES_USED)) \
	  > $(ECO_FINAL)/check_floorplan.txt; status=$$?; cat $(ECO_FINAL)/check_floorplan.txt; exit $$status

eco-picture: $(ECO_FINAL)/$(DESIGN).png
$(ECO_FINAL)/$(DESIGN).png: $(ECO_FINAL)/$(DESIGN).def scripts/picture.py
	$(PICTURE) --def $< --title "$(DESIGN), late change: routed" -o $@ > $(ECO_FINAL)/picture.log 2>&1 || \
	  { tail -5 $(ECO_FINAL)/picture.log; exit 1; }

# the core-reset fix on the three signed-off layouts of the block
-include tools/fix.mk

-include tools/views.mk

# the trial top level with two copies of the late change's views, and its timing against flat
-include tools/trial.mk
-include trial/correlation.mk

# the derivative at 32 read slots
-include derivative/derivative.mk

# revision B, the block's next tape-out with the memory test, and its fault bench
-include revb/revb.mk
-include tools/mbist_faults.mk

# power during revision B's memory test, outside CI and sign-off
-include tools/mbist_power.mk

# the workload over a long window at 16 and 32 read slots, outside CI and sign-off
-include tools/long_workload.mk

# readings of a derivative layout: slot fields, clock depth, hold cells, staging channel
-include tools/reading.mk

# continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh
