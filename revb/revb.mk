# Revision B: the metal-only change's sources at 16 read slots with the memory test of the sixteen
# SRAMs, laid out again by the block's stages in the block's floorplan, outline, pins and power
# grid, with the derivative's slot array and grouped chains sized for 16 slots, into a build
# folder of its own.
REVB_BUILD ?= build/$(DESIGN)_revb
REVB_PATCHES ?= $(METAL_PATCHES) revb/mbist_rtl.patch revb/mbist_bench.patch
REVB_RTL_FILES = $(addprefix $(REVB_BUILD)/src/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVB_BUILD)/src/design.json))
REVB_SETTINGS = BUILD=$(REVB_BUILD) RTL_FILES="$(REVB_RTL_FILES)" PLACE_DENSITY=$(REVB_PLACE_DENSITY) \
  SLOT_ARRAY_REGION="$(REVB_SLOT_ARRAY_REGION)" SCAN_GATE_GROUPS="$(REVB_SCAN_GATE_GROUPS)" \
  TEST_STAGE_REGIONS="$(REVB_TEST_STAGE_REGIONS)" \
  ROUTE_LAYER_ADJUSTMENTS="$(REVB_ROUTE_LAYER_ADJUSTMENTS)" PORT_BUFFER_KEEP=$(REVB_PORT_BUFFER_KEEP) \
  PORT_BUFFER_REACH=$(REVB_PORT_BUFFER_REACH)

# revision B fills 57.7% of the L's core when placed, against 56.9% for the block, so the density
# target keeps the block's headroom over it (0.62 / 0.569 x 0.577 = 0.63)
REVB_PLACE_DENSITY ?= 0.63
# The block's layer reserves but M3 at 0.1 (block 0.15). At the block's reserves the last global
# route left one or two edges over in every try: on M3 in the staging channel, where the eight
# banks' read multiplexer gathers, and, with the collars' registers held in the pin channels, on
# M6 over descriptor bank 0 (runs/revb.rst, Layout).
REVB_ROUTE_LAYER_ADJUSTMENTS ?= M2 0.4 M3 0.1 M4 0.25 M5 0.2 M6 0.1 M7 0.1

# the 16-slot region of the slot-array trial: between credit bank 1 and descriptor bank 0 below
# the notch floor's pin strip, and over the descriptor banks
REVB_SLOT_ARRAY_REGION ?= 217.0 60.0 251.4 102.5 251.4 90.5 300.0 102.5
REVB_SCAN_GATE_GROUPS ?= *

# Each group's command and mismatch registers and its collars' registers stay in the pin channel
# of its macros for the first global placement: staging between the two bank columns, credit
# banks between banks 0 and 1, request table east of each register file, descriptor banks between
# banks 0 and 1 and between 2 and 3 (doc/floorplan.rst, Revision B).
REVB_TEST_STAGE_REGIONS ?= u_push_path.u_mbist_group.* u_push_path.g_bank*.u_collar.* : 67.8 13.0 93.7 218.0 ; \
  u_credit_unit.u_mbist_group.* u_credit_unit.g_bank*.u_collar.* : 179.6 25.9 187.4 109.9 ; \
  u_req_table.u_mbist_group.* u_req_table.g_bank*.u_collar.* : 223.5 4.3 225.5 37.9 238.2 4.3 251.4 37.9 ; \
  u_desc_unit.u_mbist_group.* u_desc_unit.g_bank*.u_collar.* : 272.5 4.3 278.2 88.3 316.1 4.3 321.8 88.3

# Every switching port gets a buffer within 40 um of its pin, kept through the clock-tree stage's
# repair, so that no pin drives a wire far into the block that a timing model lumps into the pin
# (runs/correlation_terms.rst). Keeping the stand-in repair buffers alone, wherever they lay (up to
# 190 um in), left one M6 edge over the west bank column at the last global route (runs/revb.rst).
REVB_PORT_BUFFER_REACH := 40
REVB_PORT_BUFFER_KEEP := 1

REVB_FLOORPLAN_ARGS ?= --start-utilization 53.6 --start-tolerance 0.5

REVB_CHECKS = $(REVB_SETTINGS) CHECKS=build/checks/revb EQUIV_NETLIST=$(REVB_BUILD)/final/$(DESIGN).v \
  EQUIV_STAGES=$(REVB_BUILD)/synth/stages SCAN_NETLIST=$(REVB_BUILD)/final/$(DESIGN).v \
  GATES_DEF=$(REVB_BUILD)/final/$(DESIGN).def GATES_LOG=$(REVB_BUILD)/place/place.log \
  SLVT_NETLISTS="$(REVB_BUILD)/synth/$(DESIGN).v $(REVB_BUILD)/final/$(DESIGN).def" SKEW_DEF=$(REVB_BUILD)/final/$(DESIGN).def \
  CHECK_FLOORPLAN_ARGS="$(REVB_FLOORPLAN_ARGS)"

.PHONY: revb revb-src revb-synth revb-place revb-route revb-views revb-fix revb-fix-src revb-fix-views revb-fix-checks revb-picture revb-checks revb-trial revb-correlation

revb-src:
	$(MAKE) --no-print-directory eco-src ECO_BUILD=$(REVB_BUILD) ECO_PATCHES="$(REVB_PATCHES)"

revb-synth: revb-src
	$(MAKE) --no-print-directory synth $(REVB_SETTINGS)

revb-place: revb-src
	$(MAKE) --no-print-directory place $(REVB_SETTINGS)

revb-route: revb-src
	$(MAKE) --no-print-directory route $(REVB_SETTINGS)

revb: revb-src
	$(MAKE) --no-print-directory final $(REVB_SETTINGS)

revb-views: revb
	$(MAKE) --no-print-directory views $(REVB_SETTINGS) VIEWS_DB=$(REVB_BUILD)/final VIEWS_DIR=$(REVB_BUILD)/views

# The core-reset fix on revision B's closing layout (run 13): the register file's answer leaves the
# core reset as on the block, and the memory test's result holds through it and is cleared by a
# start, which takes new cells, so the change may place them.
REVB_FIX_BUILD ?= build/$(DESIGN)_revb_fix
REVB_FIX = FIX_BUILD=$(REVB_FIX_BUILD) FIX_START=$(REVB_BUILD)/final FIX_START_NETLIST=$(REVB_BUILD)/synth/$(DESIGN).v \
  FIX_MODE=late FIX_PATCHES="$(REVB_PATCHES) revb/core_reset_rtl.patch $(filter-out eco/core_reset_rtl.patch,$(CORE_RESET_PATCHES)) \
  revb/mbist_reset_bench.patch"

revb-fix:
	$(MAKE) --no-print-directory fix-layout $(REVB_FIX)

revb-fix-src:
	$(MAKE) --no-print-directory fix-src $(REVB_FIX)

revb-fix-views:
	$(MAKE) --no-print-directory views $(REVB_SETTINGS) VIEWS_DB=$(REVB_FIX_BUILD)/final VIEWS_DIR=$(REVB_FIX_BUILD)/views

# the floorplan check on the placed revision B, and the own checks on its layout with the fix
revb-fix-checks:
	$(MAKE) --no-print-directory check $(REVB_CHECKS)
	$(MAKE) --no-print-directory -k checks $(REVB_SETTINGS) $(call change_checks,$(REVB_FIX_BUILD),revb_fix) \
	  RTL_FILES="$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(REVB_FIX_BUILD)/src/design.json)"

revb-picture: revb
	$(MAKE) --no-print-directory $(REVB_BUILD)/final/$(DESIGN).png $(REVB_BUILD)/place/$(DESIGN).png $(REVB_SETTINGS)

# the project's own checks, the floorplan check on the placed block and the array on the routed one
revb-checks: revb
	$(MAKE) --no-print-directory checks check check-final $(REVB_CHECKS)

# the trial top level with two copies of revision B's views, and its timing against flat
revb-trial: revb-views
	$(MAKE) --no-print-directory trial TRIAL=build/trial_revb TRIAL_VIEWS=$(REVB_BUILD)/views

revb-correlation: revb-trial
	$(MAKE) --no-print-directory correlation CORRELATION=build/correlation_revb CORRELATION_VIEWS=$(REVB_BUILD)/views \
	  CORRELATION_TOP=build/trial_revb/final

# worst setup slack at SS into and out of every SRAM, revision B's routed netlist beside the
# metal-only change's, read by OpenSTA
MACRO_PATHS = build/reading/revb_macro_paths
macro_paths_run = MACRO_PATHS_LIBS="$(LIB_FILES)" MACRO_PATHS_SDC=constraints/func.sdc MACRO_PATHS_NETLIST=$(1)/peafowl_smbd.v \
  MACRO_PATHS_SPEF=$(1)/peafowl_smbd.spef DESIGN=$(DESIGN) sta -no_init -no_splash -exit scripts/macro_paths.tcl > $(2) 2>&1; \
  status=$$?; grep '^macro_paths' $(2); test $$status = 0 && ! grep -q 'expected 16\|no constrained' $(2)

.PHONY: revb-macro-paths
revb-macro-paths:
	@mkdir -p $(MACRO_PATHS)
	@$(call macro_paths_run,build/$(DESIGN)_metal/final,$(MACRO_PATHS)/metal.txt)
	@$(call macro_paths_run,$(REVB_BUILD)/route,$(MACRO_PATHS)/revb.txt)
