# The core-reset fix on the block's three signed-off layouts: the register file's answer
# (acknowledge_tag, core_data) leaves the core reset. Each layout takes it in its metal layers,
# with the reset's pins in the answer's input cones tied to their inactive value or moved off a
# shared cell (scripts/eco_unreset.py), and each one's sources take the fix's patches.
CORE_RESET_PATCHES := eco/core_reset_rtl.patch eco/core_reset_bench.patch
UNRESET_RESET := u_core_reset\.rst_n
UNRESET_REGISTERS := u_ahb_regs\.(core_data\[[0-9]+\]|acknowledge_tag)

FIX_BUILD ?= build/$(DESIGN)_fix
FIX_START ?= $(FINAL)
FIX_PATCHES ?= $(CORE_RESET_PATCHES)
# where the patches change more than the answer, its synthesized netlist lets eco_cones.py map the
# rest, and the mode says whether new cells may be placed
FIX_START_NETLIST ?=
FIX_MODE ?= metal
FIX_EDITS := $(FIX_BUILD)/unreset
FIX_FINAL := $(FIX_BUILD)/final

FIX_BASE = FIX_BUILD=build/$(DESIGN)_fix FIX_START=$(FINAL) FIX_PATCHES="$(CORE_RESET_PATCHES)"
FIX_ECO = FIX_BUILD=build/$(DESIGN)_eco_fix FIX_START=build/$(DESIGN)_eco/final \
  FIX_PATCHES="$(ECO_PATCHES) $(CORE_RESET_PATCHES)"
FIX_METAL = FIX_BUILD=build/$(DESIGN)_metal_fix FIX_START=build/$(DESIGN)_metal/final \
  FIX_PATCHES="$(METAL_PATCHES) $(CORE_RESET_PATCHES)"

.PHONY: fix eco-fix metal-fix fix-src fix-layout fix-views eco-fix-views metal-fix-views

# the patched sources and their synthesis, by the late change's stages, then the edit list and
# the layout; the frozen layout is read as it stands, as the late change reads it
fix-src:
	$(MAKE) --no-print-directory eco-src ECO_BUILD=$(FIX_BUILD) ECO_PATCHES="$(FIX_PATCHES)"

fix-layout:
	$(MAKE) --no-print-directory eco-synth ECO_BUILD=$(FIX_BUILD) ECO_PATCHES="$(FIX_PATCHES)"
	$(call need,$(FIX_START)/$(DESIGN).odb $(FIX_START)/$(DESIGN).v)
	$(MAKE) --no-print-directory $(FIX_FINAL)/$(DESIGN).def $(FIX_FINAL)/$(DESIGN).gds $(FIX_FINAL)/$(DESIGN).png \
	  $(FIX_NAMES)/$(DESIGN).v

# The synthesized netlist with the layout's register names, for sign-off's equivalence, which pairs
# registers by name and took over 45 minutes without them. The layout keeps its names, because the
# clock tree is frozen by its sinks' names.
FIX_NAMES := $(FIX_BUILD)/names

$(FIX_NAMES)/inputs.sha256: $(FIX_BUILD)/synth/$(DESIGN).v $(call stage_reads,fix_names,file) FORCE
	$(call stage_hash,fix_names,$(FIX_START)/$(DESIGN).v)

define fix_names_recipe
	$(PYTHON) scripts/register_names.py $(FIX_BUILD)/synth/$(DESIGN).v --names $(FIX_START)/$(DESIGN).v -o $@.new
	mv $@.new $@
endef

$(FIX_NAMES)/$(DESIGN).v: $(FIX_NAMES)/inputs.sha256
	$(fix_names_recipe)

fix:
	$(MAKE) --no-print-directory fix-layout $(FIX_BASE)

eco-fix:
	$(MAKE) --no-print-directory fix-layout $(FIX_ECO)

metal-fix:
	$(MAKE) --no-print-directory fix-layout $(FIX_METAL)

fix-views:
	$(MAKE) --no-print-directory views VIEWS_DB=build/$(DESIGN)_fix/final VIEWS_DIR=build/$(DESIGN)_fix/views

eco-fix-views:
	$(MAKE) --no-print-directory views VIEWS_DB=build/$(DESIGN)_eco_fix/final VIEWS_DIR=build/$(DESIGN)_eco_fix/views

metal-fix-views:
	$(MAKE) --no-print-directory views VIEWS_DB=build/$(DESIGN)_metal_fix/final VIEWS_DIR=build/$(DESIGN)_metal_fix/views

$(FIX_EDITS)/inputs.sha256: $(LIB_FILES) $(FIX_BUILD)/synth/$(DESIGN).v \
  $(call stage_reads,fix_edits,file) FORCE
	$(call stage_hash,fix_edits,$(FIX_START)/$(DESIGN).v $(FIX_START_NETLIST))

define fix_edits_recipe
	$(PYTHON) scripts/eco_unreset.py $(FIX_START)/$(DESIGN).v --lib $(LIB_FILES) --reset '$(UNRESET_RESET)' \
	  --registers '$(UNRESET_REGISTERS)' --patched $(FIX_BUILD)/synth/$(DESIGN).v -o $(@D)/edits.new \
	  > $(@D)/unreset.txt 2>&1 || { cat $(@D)/unreset.txt; exit 1; }
	$(if $(FIX_START_NETLIST),$(PYTHON) scripts/eco_cones.py $(FIX_START_NETLIST) $(FIX_BUILD)/synth/$(DESIGN).v \
	  --layout $(FIX_START)/$(DESIGN).v --lib $(LIB_FILES) --mode $(FIX_MODE) --leave '$(UNRESET_REGISTERS)' \
	  -o $(@D)/cones.new > $(@D)/cones.txt 2>&1 || { cat $(@D)/cones.txt; exit 1; }; cat $(@D)/cones.new >> $(@D)/edits.new)
	mv $(@D)/edits.new $@
	@cat $(@D)/unreset.txt $(if $(FIX_START_NETLIST),$(@D)/cones.txt)
endef

$(FIX_EDITS)/edits.txt: $(FIX_EDITS)/inputs.sha256
	$(fix_edits_recipe)

# the change on the routed database: laypnr; left out of the call that makes the sources and
# their synthesis in the same folder by the late change's stages
ifneq ($(FIX_FINAL),$(ECO_FINAL))
$(FIX_FINAL)/inputs.sha256: $(FIX_EDITS)/edits.txt $(LEF_FILES) $(LIB_FILES) $(FAST_LIB_FILES) $(GDS_FILES) \
  $(call stage_reads,fix_layout stream,file) FORCE
	$(call stage_hash,fix_layout stream,$(FIX_START)/$(DESIGN).odb)

define fix_layout_recipe
	STAGE_DIR=$(@D) START_DB=$(FIX_START)/$(DESIGN).odb EDIT_LIST=$(FIX_EDITS)/edits.txt ECO_MODE=$(FIX_MODE) \
	  ECO_SPARE_REACH=$(ECO_SPARE_REACH) \
	  laypnr -exit flow/eco.tcl > $(@D)/eco.log 2>&1 || { grep "^eco: stop" $(@D)/eco.log || tail -20 $(@D)/eco.log; exit 1; }
	@grep -E "^eco: |worst slack|tns" $(@D)/eco.log
endef

$(FIX_FINAL)/$(DESIGN).def: $(FIX_FINAL)/inputs.sha256
	$(fix_layout_recipe)

$(FIX_FINAL)/$(DESIGN).gds: $(FIX_FINAL)/$(DESIGN).def flow/stream.py
	$(stream_recipe)

$(FIX_FINAL)/$(DESIGN).png: $(FIX_FINAL)/$(DESIGN).def scripts/picture.py
	$(PICTURE) --def $< --title "$(DESIGN), core-reset fix on $(notdir $(patsubst %/final,%,$(FIX_START))): routed" -o $@ \
	  > $(FIX_FINAL)/picture.log 2>&1 || { tail -5 $(FIX_FINAL)/picture.log; exit 1; }
endif

.PHONY: eco-fix-src metal-fix-src core-reset-case mbist-reset-case

eco-fix-src:
	$(MAKE) --no-print-directory fix-src $(FIX_ECO)

metal-fix-src:
	$(MAKE) --no-print-directory fix-src $(FIX_METAL)

# The bench's core-reset cases on sources that clear the answer, or revision B's result, in the core
# reset again: each run must fail, by a failed assertion (poppy's exit 1) or by BENCH FAIL, and the
# distinct failures must be exactly those listed beside the bad input. A zero-delay run shows the
# answer's case only through the register file's assertion.
# the list is written when the recipe runs, after the sources have been patched
define bench_case_run
	@{ echo tests/cells/cell_models.v; ls $(1)/src/macros/*.sv | sort; \
	  $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print("\n".join(sys.argv[2] + "/" + name for name in design["files"] + design["bench"]["files"]))' \
	  $(1)/src/design.json $(1)/src; } > $(1)/files.f
	@timeout 600 poppy sim -f $(1)/files.f --top tb_peafowl_smbd --threads 1 --build-threads 1 --seed 1 $(2) \
	  > $(1)/sim.log 2>&1; echo $$? > $(1)/exit_code
	@grep -h -E '^BENCH (PASS|FAIL)' $(1)/sim.log | tail -1 > $(1)/verdict.txt
	@grep -E 'BENCH FAIL|[Aa]ssert|Scope:' $(1)/sim.log | grep -o -E '$(3)' | sort -u > $(1)/misses.txt
	@echo "$(1): exit $$(cat $(1)/exit_code), $$(cat $(1)/verdict.txt), $$(wc -l < $(1)/misses.txt) distinct misses"
	@test "$$(cat $(1)/exit_code)" != 0 || grep -q '^BENCH FAIL' $(1)/verdict.txt || \
	  { echo "$(1): the bad case did not fail"; exit 1; }
	@diff $(1)/misses.txt $(4)
	@echo "$(1): the bad case fails as listed"
endef

CORE_RESET_CASE := build/core_reset_case
MBIST_RESET_CASE := build/mbist_reset_case

core-reset-case:
	$(MAKE) --no-print-directory eco-src ECO_BUILD=$(CORE_RESET_CASE) \
	  ECO_PATCHES="$(METAL_PATCHES) $(CORE_RESET_PATCHES) tests/cases/core_reset_unheld.patch"
	$(call bench_case_run,$(CORE_RESET_CASE),+test=core_reset,u_ahb_regs\.answer_held,tests/cases/core_reset_unheld.fails)

mbist-reset-case:
	$(MAKE) --no-print-directory eco-src ECO_BUILD=$(MBIST_RESET_CASE) \
	  ECO_PATCHES="$(REVB_PATCHES) revb/core_reset_rtl.patch $(filter-out eco/core_reset_rtl.patch,$(CORE_RESET_PATCHES)) \
	  revb/mbist_reset_bench.patch tests/cases/mbist_reset_unheld.patch"
	$(call bench_case_run,$(MBIST_RESET_CASE),+test=core_reset +mbist,core reset [0-9]+ cycles after the start,tests/cases/mbist_reset_unheld.fails)

# The edit list's own proof must stop on a list with one tie of the base's flipped: every register
# that the tied cell feeds then differs from the patched netlist. It reads the base's layout and the
# fix's synthesis, so it runs after make fix, outside continuous integration.
UNRESET_CASE := build/unreset_case

.PHONY: unreset-case
unreset-case:
	$(call need,$(FINAL)/$(DESIGN).v build/$(DESIGN)_fix/synth/$(DESIGN).v build/$(DESIGN)_fix/unreset/edits.txt)
	@mkdir -p $(UNRESET_CASE)
	sed -f tests/cases/unreset_wrong_tie.sed build/$(DESIGN)_fix/unreset/edits.txt > $(UNRESET_CASE)/edits.txt
	@! cmp -s $(UNRESET_CASE)/edits.txt build/$(DESIGN)_fix/unreset/edits.txt || { echo "unreset-case: the sed changed nothing"; exit 1; }
	@$(PYTHON) scripts/eco_unreset.py $(FINAL)/$(DESIGN).v --lib $(LIB_FILES) --reset '$(UNRESET_RESET)' \
	  --registers '$(UNRESET_REGISTERS)' --patched build/$(DESIGN)_fix/synth/$(DESIGN).v --edits $(UNRESET_CASE)/edits.txt \
	  -o $(UNRESET_CASE)/proof.txt > $(UNRESET_CASE)/result.txt 2>&1; echo $$? > $(UNRESET_CASE)/exit_code
	@cat $(UNRESET_CASE)/result.txt
	@test "$$(cat $(UNRESET_CASE)/exit_code)" = 1 && grep -q '^eco_unreset: stop: the edit list does not give the patched function' \
	  $(UNRESET_CASE)/result.txt || { echo "unreset-case: the flipped tie was not refused"; exit 1; }
	@echo "unreset-case: the bad list is refused"
