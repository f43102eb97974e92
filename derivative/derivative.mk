# The derivative at 32 read slots: the sources of both changes with READ_SLOTS at 32 and the
# pull-rate phase of the bench, laid out again by the block's stages in the block's floorplan,
# outline, pins and power grid, into a build folder of its own.
R32_BUILD ?= build/$(DESIGN)_r32
R32_SLOTS := 32
R32_PATCHES ?= $(METAL_PATCHES) derivative/read_slots_32_rtl.patch derivative/pull_rate_bench.patch
R32_RTL_FILES = $(addprefix $(R32_BUILD)/src/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R32_BUILD)/src/design.json))
R32_SETTINGS = BUILD=$(R32_BUILD) READ_SLOTS=$(R32_SLOTS) RTL_FILES="$(R32_RTL_FILES)" \
  PLACE_DENSITY=$(R32_PLACE_DENSITY) ROUTE_LAYER_ADJUSTMENTS="$(R32_ROUTE_LAYER_ADJUSTMENTS)" \
  PORT_BUFFER_REACH=$(R32_PORT_BUFFER_REACH)

# The derivative fills 59.6% of the L's core when placed, against 56.9% for the block, so the
# density target keeps the block's headroom over it (0.62 / 0.569 x 0.596), which leaves the
# routability-driven placement room to spread the staging channel. The channel's north-south
# buses then overflowed the last global route by one track on M2, M3 or M7 at the M5 straps' via
# columns, with M2 at 21%, M5 at 17% and M7 at 15% of their tracks over the die, so those layers
# and M3 keep smaller reserves.
R32_PLACE_DENSITY := 0.65
R32_ROUTE_LAYER_ADJUSTMENTS := M2 0.35 M3 0.1 M4 0.25 M5 0.1 M6 0.1 M7 0.05

# Nine in ten of the block's port buffers lie within 7.8 um of their pin. In the derivative, repair
# buffers 84 to 93 um from three smb_req_data pins stood in for port buffers, and the timing models
# read those pins up to 5.7 ps optimistic against flat timing, so such a buffer counts only within
# 40 um and the port otherwise gets its own buffer at the pin. At 20 um the 70 added buffers left one
# edge of the last global route over capacity.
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

.PHONY: r32 r32-src r32-synth r32-place r32-views r32-picture r32-checks r32-utilization-case r32-trial r32-correlation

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
