# The derivative at 32 read slots: the sources of both changes with READ_SLOTS at 32 and the
# pull-rate phase of the bench, laid out again by the block's stages in the block's floorplan,
# outline, pins and power grid, into a build folder of its own.
R32_BUILD ?= build/$(DESIGN)_r32
R32_SLOTS := 32
R32_PATCHES ?= $(METAL_PATCHES) derivative/read_slots_32_rtl.patch derivative/pull_rate_bench.patch
R32_RTL_FILES = $(addprefix $(R32_BUILD)/src/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R32_BUILD)/src/design.json))
R32_SETTINGS = BUILD=$(R32_BUILD) READ_SLOTS=$(R32_SLOTS) RTL_FILES="$(R32_RTL_FILES)" \
  PLACE_DENSITY=$(R32_PLACE_DENSITY) ROUTE_LAYER_ADJUSTMENTS="$(R32_ROUTE_LAYER_ADJUSTMENTS)" \
  PORT_BUFFER_REACH=$(R32_PORT_BUFFER_REACH) SLOT_ARRAY_REGION="$(R32_SLOT_ARRAY_REGION)" \
  SCAN_GATE_GROUPS="$(R32_SCAN_GATE_GROUPS)"

# The derivative fills 59.5% of the L's core when placed, against 56.9% for the block, so the
# density target keeps the block's headroom over it (0.62 / 0.569 x 0.595 = 0.65). Its layer
# reserves are the block's: with the slot array and the grouped chains the last global route ends
# without overflow at them (runs/r32_fix.rst).
R32_PLACE_DENSITY := 0.65
R32_ROUTE_LAYER_ADJUSTMENTS ?= $(ROUTE_LAYER_ADJUSTMENTS)

# The read slots' registers, clock gates and readers are placed first inside these boxes, in um:
# between credit bank 1 and descriptor bank 0 below the notch floor's pin strip, beside descriptor
# bank 0, and over the descriptor banks (doc/floorplan.rst, Derivative at 32 read slots). The
# region is removed before the incremental placement. The chains keep every flop behind one clock
# gate together, where location order chained one bit across the slots' gated trees and 2,230 slot
# scan inputs took the route stage's hold cells (runs/r32_reading.rst).
R32_SLOT_ARRAY_REGION ?= 217.0 40.1 251.4 102.5 238.2 2.2 251.4 40.1 251.4 90.5 343.3 102.5
R32_SCAN_GATE_GROUPS ?= *

# Nine in ten of the block's port buffers lie within 7.8 um of their pin. In release 1.3's layout,
# repair buffers 84 to 93 um from three smb_req_data pins stood in for port buffers, and the timing
# models read those pins up to 5.7 ps optimistic against flat timing, so such a buffer counts only
# within 40 um and the port otherwise gets its own buffer at the pin. The closing layout's
# clock-tree log still puts 49 of its 1,019 port buffers at pins whose repair buffer lay beyond
# 40 um (the block's: 0 of 1,025).
R32_PORT_BUFFER_REACH := 40

# The outline is the block's, fixed at 53% starting utilization for die cost, and is kept for pin
# compatibility. The derivative's own netlist fills 54.9% of the L's core (doc/floorplan.rst,
# Derivative at 32 read slots), and the floorplan check holds it to that figure.
R32_FLOORPLAN_ARGS := --start-utilization 54.9 --start-tolerance 0.5

R32_CHECKS = $(R32_SETTINGS) CHECKS=build/checks/r32 EQUIV_NETLIST=$(R32_BUILD)/final/$(DESIGN).v \
  EQUIV_STAGES=$(R32_BUILD)/synth/stages SCAN_NETLIST=$(R32_BUILD)/final/$(DESIGN).v \
  GATES_DEF=$(R32_BUILD)/final/$(DESIGN).def GATES_LOG=$(R32_BUILD)/place/place.log \
  SLVT_NETLISTS="$(R32_BUILD)/synth/$(DESIGN).v $(R32_BUILD)/final/$(DESIGN).def" SKEW_DEF=$(R32_BUILD)/final/$(DESIGN).def \
  CHECK_FLOORPLAN_ARGS="$(R32_FLOORPLAN_ARGS)"

.PHONY: r32 r32-src r32-synth r32-place r32-views r32-fix r32-fix-src r32-fix-views r32-fix-checks r32-picture r32-checks r32-utilization-case r32-trial r32-correlation

r32-src:
	$(MAKE) --no-print-directory eco-src ECO_BUILD=$(R32_BUILD) ECO_PATCHES="$(R32_PATCHES)"

r32-synth: r32-src
	$(MAKE) --no-print-directory synth $(R32_SETTINGS)

r32-place: r32-src
	$(MAKE) --no-print-directory place $(R32_SETTINGS)

r32: r32-src
	$(MAKE) --no-print-directory final $(R32_SETTINGS)

r32-views: r32
	$(MAKE) --no-print-directory views $(R32_SETTINGS) VIEWS_DB=$(R32_BUILD)/final VIEWS_DIR=$(R32_BUILD)/views

# the core-reset fix on the derivative's signed-off layout, in its metal layers
R32_FIX_BUILD ?= build/$(DESIGN)_r32_fix
R32_FIX = FIX_BUILD=$(R32_FIX_BUILD) FIX_START=$(R32_BUILD)/final FIX_PATCHES="$(R32_PATCHES) $(CORE_RESET_PATCHES)" \
  READ_SLOTS=$(R32_SLOTS)

r32-fix:
	$(MAKE) --no-print-directory fix-layout $(R32_FIX)

r32-fix-src:
	$(MAKE) --no-print-directory fix-src $(R32_FIX)

r32-fix-views:
	$(MAKE) --no-print-directory views $(R32_SETTINGS) VIEWS_DB=$(R32_FIX_BUILD)/final VIEWS_DIR=$(R32_FIX_BUILD)/views

# the floorplan check on the placed derivative, and the own checks on its layout with the fix
r32-fix-checks:
	$(MAKE) --no-print-directory check $(R32_CHECKS)
	$(MAKE) --no-print-directory -k checks $(R32_SETTINGS) $(call change_checks,$(R32_FIX_BUILD),r32_fix) \
	  RTL_FILES="$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(R32_FIX_BUILD)/src/design.json)"

r32-picture: r32
	$(MAKE) --no-print-directory $(R32_BUILD)/final/$(DESIGN).png $(R32_BUILD)/place/$(DESIGN).png $(R32_SETTINGS)

# the project's own checks, the floorplan check on the placed block and the array on the routed one
r32-checks: r32
	$(MAKE) --no-print-directory checks check check-final $(R32_CHECKS)

# the block's 16-slot netlist in the derivative's placed layout, against the derivative's figure
r32-utilization-case: r32-place
	@mkdir -p $(R32_BUILD)/utilization_case
	$(call floorplan_case,$(R32_BUILD)/utilization_case/check_floorplan.txt,$(R32_BUILD)/place/$(DESIGN).def \
	  --netlist $(SYNTH)/$(DESIGN).v $(R32_FLOORPLAN_ARGS),tests/cases/r32_start_utilization.fails)
	@echo "check_floorplan: the 16-slot netlist fails the derivative's starting utilization"

# the trial top level with two copies of the derivative's views, and its timing against flat
r32-trial: r32-views
	$(MAKE) --no-print-directory trial TRIAL=build/trial_r32 TRIAL_VIEWS=$(R32_BUILD)/views

r32-correlation: r32-trial
	$(MAKE) --no-print-directory correlation CORRELATION=build/correlation_r32 CORRELATION_VIEWS=$(R32_BUILD)/views \
	  CORRELATION_TOP=build/trial_r32/final

# The slot array tried at 16 slots for the block's next tape-out: the metal-only change's sources
# with the block's settings and a region sized for 16 slots, through synthesis and the route stage,
# whose last global route is read before detailed routing, in a build folder of its own. The
# released block is not changed.
R16_BUILD ?= build/$(DESIGN)_r16_array
R16_RTL_FILES = $(addprefix $(R16_BUILD)/src/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R16_BUILD)/src/design.json))
R16_SLOT_ARRAY_REGION ?= 217.0 60.0 251.4 102.5 251.4 90.5 300.0 102.5
R16_SCAN_GATE_GROUPS ?= $(R32_SCAN_GATE_GROUPS)
R16_SETTINGS = BUILD=$(R16_BUILD) RTL_FILES="$(R16_RTL_FILES)" SLOT_ARRAY_REGION="$(R16_SLOT_ARRAY_REGION)" \
  SCAN_GATE_GROUPS="$(R16_SCAN_GATE_GROUPS)"

.PHONY: r16-array r16-array-src

r16-array-src:
	$(MAKE) --no-print-directory eco-src ECO_BUILD=$(R16_BUILD) ECO_PATCHES="$(METAL_PATCHES)"

r16-array: r16-array-src
	$(MAKE) --no-print-directory route $(R16_SETTINGS)
