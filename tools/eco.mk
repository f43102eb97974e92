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

# late: the credit check's spare cluster, else new cells; metal: the spare kinds only, each spare
# within ECO_SPARE_REACH of the place its cell wants
ECO_MODE ?= late
ECO_SPARE_REACH ?= 50

.PHONY: eco eco-src eco-synth eco-layout eco-share eco-share-case

eco-src: $(ECO_SRC)/sources.sha256
eco-synth: $(ECO_SYNTH)/$(DESIGN).v
eco-layout: $(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).gds
eco: eco-synth eco-layout eco-share

# patched copy of the sources; the frozen tree is left as it is
$(ECO_SRC)/inputs.sha256: $(ECO_SOURCES) $(ECO_PATCHES) $(call stage_reads,eco_sources,file) FORCE
	$(call stage_hash,eco_sources)

define eco_sources_recipe
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch under eco/"; exit 1; }
	rm -rf $(@D)/rtl $(@D)/macros $(@D)/tb $(@D)/model $(@D)/design.json
	mkdir -p $(@D)
	cd $(ECO_TREE) && cp -r rtl macros tb model design.json $(abspath $(@D))/
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 -d $(@D) < $$patch || exit 1; done > $(@D)/patch.log
	$(PYTHON) scripts/eco_design.py $(@D)/design.json $(@D) -o $(@D)/signoff_design.json
	cd $(@D) && find rtl macros tb model design.json -type f ! -name '*.orig' | sort | xargs sha256sum > sources.sha256
endef

$(ECO_SRC)/sources.sha256: $(ECO_SRC)/inputs.sha256
	$(eco_sources_recipe)

# synthesis of the patched copy, with the frozen flow's script and settings: gatesyn
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json))

$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/sources.sha256 $(LIB_FILES) $(call stage_reads,eco_synth,file) FORCE
	$(call stage_hash,eco_synth)

define eco_synth_recipe
	STAGE_DIR=$(@D) SYNTH_PARAMETERS="READ_SLOTS=$(READ_SLOTS)" RTL_FILES="$(ECO_RTL_FILES)" \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|ERROR" $(@D)/synth.log || true
endef

$(ECO_SYNTH)/$(DESIGN).v: $(ECO_SYNTH)/inputs.sha256
	$(eco_synth_recipe)

# edit list from the two netlists
$(ECO_CONES)/inputs.sha256: $(ECO_SYNTH)/$(DESIGN).v $(LIB_FILES) $(call stage_reads,eco_cones,file) FORCE
	$(call stage_hash,eco_cones,$(ECO_START_NETLIST) $(ECO_START)/$(DESIGN).v)

define eco_cones_recipe
	$(PYTHON) scripts/eco_cones.py $(ECO_START_NETLIST) $(ECO_SYNTH)/$(DESIGN).v --layout $(ECO_START)/$(DESIGN).v \
	  --lib $(LIB_FILES) --mode $(ECO_MODE) -o $(@D)/edits.new > $(@D)/cones.txt 2>&1 || { cat $(@D)/cones.txt; exit 1; }
	mv $(@D)/edits.new $@
	@grep -v "changed cone" $(@D)/cones.txt
endef

$(ECO_CONES)/edits.txt: $(ECO_CONES)/inputs.sha256
	$(eco_cones_recipe)

# the change on the routed database: laypnr; its setup repair would otherwise move cells and take out
# buffers, and its hold repair pad ends that meet, each a change that the share counts
export ECO_SETUP_REPAIR_ARGS := -skip_cell_moves -skip_buffer_removal
export ECO_HOLD_REPAIR_ARGS := -hold_missed_only

# the stream is part of the layout stage, as in the base
$(ECO_FINAL)/inputs.sha256: $(ECO_CONES)/edits.txt $(LEF_FILES) $(LIB_FILES) $(FAST_LIB_FILES) $(GDS_FILES) \
  $(call stage_reads,eco_layout stream,file) FORCE
	$(call stage_hash,eco_layout stream,$(ECO_START)/$(DESIGN).odb)

define eco_layout_recipe
	STAGE_DIR=$(@D) START_DB=$(ECO_START)/$(DESIGN).odb EDIT_LIST=$(ECO_CONES)/edits.txt \
	  ECO_MODE=$(ECO_MODE) ECO_SPARE_REACH=$(ECO_SPARE_REACH) \
	  laypnr -exit flow/eco.tcl > $(@D)/eco.log 2>&1 || { grep "^eco: stop" $(@D)/eco.log || tail -20 $(@D)/eco.log; exit 1; }
	@grep -E "^eco: |worst slack|tns" $(@D)/eco.log
endef

$(ECO_FINAL)/$(DESIGN).def: $(ECO_FINAL)/inputs.sha256
	$(eco_layout_recipe)

$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).def flow/stream.py
	$(stream_recipe)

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

# The metal-only change: the same stages on the late change's routed database, with every patch of
# both changes applied to the frozen sources, into a build folder of its own.
METAL_BUILD ?= build/$(DESIGN)_metal
METAL_FINAL := $(METAL_BUILD)/final
METAL_START ?= build/$(DESIGN)_eco/final
METAL_START_NETLIST ?= build/$(DESIGN)_eco/synth/$(DESIGN).v
METAL_PATCHES ?= eco/credit_rule_bench.patch eco/credit_rule_rtl.patch eco/refused_open_bench.patch eco/refused_open_rtl.patch
METAL_SETTINGS = ECO_MODE=metal ECO_BUILD=$(METAL_BUILD) ECO_START=$(METAL_START) \
  ECO_START_NETLIST=$(METAL_START_NETLIST) ECO_PATCHES="$(METAL_PATCHES)" ECO_SPARE_REACH=$(ECO_SPARE_REACH)

.PHONY: metal metal-src metal-synth metal-layout metal-share metal-views metal-picture metal-stop-case metal-reach-case

metal: metal-layout metal-share

metal-src:
	$(MAKE) --no-print-directory eco-src $(METAL_SETTINGS)

metal-synth:
	$(MAKE) --no-print-directory eco-synth $(METAL_SETTINGS)

metal-layout:
	$(MAKE) --no-print-directory eco-synth eco-layout $(METAL_SETTINGS)

# no placed instance may change, fill and taps included
metal-share:
	$(call need,$(METAL_START)/$(DESIGN).def $(METAL_FINAL)/$(DESIGN).def)
	@mkdir -p $(METAL_BUILD)/share
	@$(PYTHON) scripts/eco_share.py $(METAL_START)/$(DESIGN).def $(METAL_FINAL)/$(DESIGN).def --max 0 --exclude \
	  > $(METAL_BUILD)/share/share.txt; status=$$?; cat $(METAL_BUILD)/share/share.txt; exit $$status

metal-views:
	$(MAKE) --no-print-directory views VIEWS_DB=$(METAL_FINAL) VIEWS_DIR=$(METAL_BUILD)/views

metal-picture: $(METAL_FINAL)/$(DESIGN).png
ifneq ($(ECO_FINAL),$(METAL_FINAL))
$(METAL_FINAL)/$(DESIGN).png: $(METAL_FINAL)/$(DESIGN).def scripts/picture.py
	$(PICTURE) --def $< --title "$(DESIGN), metal-only change: routed" -o $@ > $(METAL_FINAL)/picture.log 2>&1 || \
	  { tail -5 $(METAL_FINAL)/picture.log; exit 1; }
endif

# A changed cone that needs a register kind no spare has, and gates of kinds that the case's
# layout lacks or has too few of: the edit list must stop with exactly the listed lines.
metal-stop-case:
	@mkdir -p $(METAL_BUILD)/stop_case
	@$(PYTHON) scripts/eco_cones.py tests/cases/eco_metal_stop.frozen.v tests/cases/eco_metal_stop.patched.v \
	  --layout tests/cases/eco_metal_stop.layout.v --lib $(LIB_FILES) --mode metal -o $(METAL_BUILD)/stop_case/edits.txt \
	  > $(METAL_BUILD)/stop_case/cones.txt 2>&1; echo $$? > $(METAL_BUILD)/stop_case/status
	@cat $(METAL_BUILD)/stop_case/cones.txt
	@status=$$(cat $(METAL_BUILD)/stop_case/status); test "$$status" = 3 || \
	  { echo "metal-stop-case: exit $$status, expected 3 (stop)"; exit 1; }
	@test ! -e $(METAL_BUILD)/stop_case/edits.txt || { echo "metal-stop-case: an edit list was written"; exit 1; }
	@grep '^eco_cones: stop:' $(METAL_BUILD)/stop_case/cones.txt | diff - tests/cases/eco_metal_stop.fails
	@echo "metal-stop-case: the edit list stops as listed"

# The metal run's own edit list on its start layout with a reach of 0 um: the layout stage must stop
# before it writes anything, for every kind of the change.
metal-reach-case:
	$(call need,$(METAL_START)/$(DESIGN).odb $(METAL_BUILD)/cones/edits.txt)
	@rm -rf $(METAL_BUILD)/reach_case && mkdir -p $(METAL_BUILD)/reach_case
	@STAGE_DIR=$(METAL_BUILD)/reach_case START_DB=$(METAL_START)/$(DESIGN).odb EDIT_LIST=$(METAL_BUILD)/cones/edits.txt \
	  ECO_MODE=metal ECO_SPARE_REACH=0 laypnr -exit flow/eco.tcl > $(METAL_BUILD)/reach_case/eco.log 2>&1; \
	  echo $$? > $(METAL_BUILD)/reach_case/status
	@grep '^eco: stop' $(METAL_BUILD)/reach_case/eco.log | head -5
	@status=$$(cat $(METAL_BUILD)/reach_case/status); test "$$status" = 1 || \
	  { echo "metal-reach-case: exit $$status, expected 1 (stop)"; exit 1; }
	@test ! -e $(METAL_BUILD)/reach_case/$(DESIGN).odb || { echo "metal-reach-case: a database was written"; exit 1; }
	@grep '^eco: stop: cone' $(METAL_BUILD)/reach_case/eco.log | sed -e 's/^\(eco: stop: \)cone [^ ]*: /\1/' -e 's/ of .*//' -e 's/ (.*//' \
	  | sort -u | diff - tests/cases/eco_metal_stop.reach.fails
	@echo "metal-reach-case: the layout stage stops as listed"
