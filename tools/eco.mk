ECO_BUILD ?= build/$(DESIGN)_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_CONES := $(ECO_BUILD)/cones
ECO_FINAL := $(ECO_BUILD)/final
ECO_SHARE := $(ECO_BUILD)/share

# the signed-off database and its netlist, read as they stand: naming them as prerequisites would let
# make start a stage of the frozen flow
ECO_START ?= $(FINAL)
ECO_START_NETLIST ?= $(SYNTH)/$(DESIGN).v
ECO_PATCHES ?= eco/credit_rule_bench.patch eco/credit_rule_rtl.patch
ECO_TREE ?= .
ECO_SOURCES := $(ECO_TREE)/design.json $(shell cd $(ECO_TREE) && find rtl macros tb model -type f 2> /dev/null | sort | sed 's|^|$(ECO_TREE)/|')
ECO_MAX_SHARE ?= 2.0

.PHONY: eco eco-src eco-synth eco-layout eco-share eco-share-case

eco-src: $(ECO_SRC)/sources.sha256
eco-synth: $(ECO_SYNTH)/$(DESIGN).v
eco-layout: $(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).gds
eco: eco-synth eco-layout eco-share

# like hash_inputs, with files that are read but never built from here
define eco_hash
	@mkdir -p $(@D)
	@for file in $(1); do test -e $$file || { echo "eco: $$file is missing"; exit 1; }; done
	@{ sha256sum $(filter-out FORCE,$^) $(1) | sed 's| .*/| |'; printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# patched copy of the sources; the frozen tree is left as it is
$(ECO_SRC)/inputs.sha256: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call eco_hash,,"$(ECO_PATCHES)")

$(ECO_SRC)/sources.sha256: $(ECO_SRC)/inputs.sha256
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch under eco/"; exit 1; }
	rm -rf $(@D)/rtl $(@D)/macros $(@D)/tb $(@D)/model $(@D)/design.json
	mkdir -p $(@D)
	cd $(ECO_TREE) && cp -r rtl macros tb model design.json $(abspath $(@D))/
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 -d $(@D) < $$patch || exit 1; done > $(@D)/patch.log
	$(PYTHON) scripts/eco_design.py $(@D)/design.json $(@D) -o $(@D)/signoff_design.json
	cd $(@D) && find rtl macros tb model design.json -type f ! -name '*.orig' | sort | xargs sha256sum > sources.sha256

# synthesis of the patched copy, with the frozen flow's script and settings: gatesyn
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json))

$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/sources.sha256 $(SDC_FUNC) tools/synth.tcl $(CONFIG_FILES) FORCE
	$(call eco_hash,,"$(LIB_FILES)" "$(DONT_USE_CELLS)" "$(READ_SLOTS)")

$(ECO_SYNTH)/$(DESIGN).v: $(ECO_SYNTH)/inputs.sha256
	STAGE_DIR=$(@D) SYNTH_PARAMETERS="READ_SLOTS=$(READ_SLOTS)" RTL_FILES="$(ECO_RTL_FILES)" \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|ERROR" $(@D)/synth.log || true

# edit list from the two netlists
$(ECO_CONES)/inputs.sha256: $(ECO_SYNTH)/$(DESIGN).v scripts/eco_cones.py FORCE
	$(call eco_hash,$(ECO_START_NETLIST) $(ECO_START)/$(DESIGN).v,"$(LIB_FILES)")

$(ECO_CONES)/edits.txt: $(ECO_CONES)/inputs.sha256
	$(PYTHON) scripts/eco_cones.py $(ECO_START_NETLIST) $(ECO_SYNTH)/$(DESIGN).v --layout $(ECO_START)/$(DESIGN).v \
	  --lib $(LIB_FILES) -o $(@D)/edits.new > $(@D)/cones.txt 2>&1 || { cat $(@D)/cones.txt; exit 1; }
	mv $(@D)/edits.new $@
	@grep -v "changed cone" $(@D)/cones.txt

# the change on the routed database: laypnr; its setup repair would otherwise move cells and take out
# buffers, and its hold repair pad ends that meet, each a change that the share counts
export ECO_SETUP_REPAIR_ARGS := -skip_cell_moves -skip_buffer_removal
export ECO_HOLD_REPAIR_ARGS := -hold_missed_only

$(ECO_FINAL)/inputs.sha256: $(ECO_CONES)/edits.txt flow/eco.tcl $(SDC_FUNC) tools/eco.mk $(CONFIG_FILES) FORCE
	$(call eco_hash,$(ECO_START)/$(DESIGN).odb,"$(LIB_FILES)" "$(FAST_LIB_FILES)" "$(LEF_FILES)")

$(ECO_FINAL)/$(DESIGN).def: $(ECO_FINAL)/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(ECO_START)/$(DESIGN).odb EDIT_LIST=$(ECO_CONES)/edits.txt \
	  laypnr -exit flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@grep -E "^eco: |worst slack|tns" $(@D)/eco.log

$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).def flow/stream.py
	$(KLAYOUT_PYTHON) flow/stream.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) \
	  --gds $(GDS_FILES) -o $@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }

# share of changed placed instances against the signed-off layout
eco-share: $(ECO_FINAL)/$(DESIGN).def
	$(call need,$(ECO_START)/$(DESIGN).def)
	@mkdir -p $(ECO_SHARE)
	@$(PYTHON) scripts/eco_share.py $(ECO_START)/$(DESIGN).def $< --max $(ECO_MAX_SHARE) > $(ECO_SHARE)/share.txt; \
	  status=$$?; cat $(ECO_SHARE)/share.txt; exit $$status

# one of twenty counted cells moved, so the share must fail with exactly the listed miss
eco-share-case:
	@mkdir -p $(ECO_SHARE)
	@$(PYTHON) scripts/eco_share.py tests/cases/eco_share_frozen.def tests/cases/eco_share_moved.def --max $(ECO_MAX_SHARE) \
	  > $(ECO_SHARE)/share_case.txt; echo $$? > $(ECO_SHARE)/share_case.txt.status; cat $(ECO_SHARE)/share_case.txt
	$(call expect_misses,$(ECO_SHARE)/share_case.txt,eco-share,tests/cases/eco_share_moved.fails)
