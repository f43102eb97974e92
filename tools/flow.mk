# Each stage's recipe is a define of its own, because its text goes into the stage's hash.

# synthesis: gatesyn
define synth_recipe
	STAGE_DIR=$(@D) SYNTH_PARAMETERS="READ_SLOTS=$(READ_SLOTS)" \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|ERROR" $(@D)/synth.log || true
endef

$(SYNTH)/$(DESIGN).v: $(SYNTH)/inputs.sha256
	$(synth_recipe)

# floorplan, pins, power grid and scan swap: laypnr, on settings that floorplan.py and pins.py write
define floorplan_recipe
	$(PYTHON) flow/floorplan.py --tcl $(@D)/plan.tcl > $(@D)/plan.txt
	$(PYTHON) flow/pins.py $(SYNTH)/$(DESIGN).v --tcl $(@D)/pins.tcl > $(@D)/pins.txt
	STAGE_DIR=$(@D) NETLIST=$(SYNTH)/$(DESIGN).v \
	  laypnr -exit flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	$(PYTHON) flow/power_sources.py $@ > $(@D)/power_sources.toml
endef

$(FLOORPLAN)/$(DESIGN).def: $(FLOORPLAN)/inputs.sha256
	$(floorplan_recipe)

# placement, scan stitching and reports: laypnr
define place_recipe
	STAGE_DIR=$(@D) START_DB=$(FLOORPLAN)/$(DESIGN).odb \
	  laypnr -exit flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
endef

$(PLACE)/$(DESIGN).def: $(PLACE)/inputs.sha256
	$(place_recipe)

# laypnr leaves nets under case analysis (scan_en) out of repair_design unless told
export REPAIR_DESIGN_ARGS := -case_ports

# laypnr's own options: the tree's skew and slew bounds, and extraction that keeps a layout with shorts
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_sink_slew $(CTS_MAX_SLEW) -no_inverters
export EXTRACT_ARGS := -allow_connection_faults

# spares, clock tree and repair in func, then hold repair in shift: laypnr, one session each
define cts_recipe
	STAGE_DIR=$(@D) START_DB=$(PLACE)/$(DESIGN).odb \
	  laypnr -exit flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	STAGE_DIR=$(@D) laypnr -exit flow/cts_shift.tcl > $(@D)/cts_shift.log 2>&1 || { tail -20 $(@D)/cts_shift.log; exit 1; }
endef

$(CTS)/$(DESIGN).def: $(CTS)/inputs.sha256
	$(cts_recipe)

# global route, repair on its parasitics, detailed route and routed timing: laypnr
define route_recipe
	STAGE_DIR=$(@D) START_DB=$(CTS)/$(DESIGN).odb POST_ROUTE_TCL=$(CURDIR)/tools/post_route.tcl \
	  laypnr -exit flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	STAGE_DIR=$(@D) POST_ROUTE_SHIFT_TCL=$(CURDIR)/tools/post_route_shift.tcl \
	  laypnr -exit flow/route_shift.tcl > $(@D)/route_shift.log 2>&1 || { tail -20 $(@D)/route_shift.log; exit 1; }
endef

$(ROUTE)/$(DESIGN).def: $(ROUTE)/inputs.sha256
	$(route_recipe)

# fillers and the final database, DEF and netlist: laypnr
define finish_recipe
	STAGE_DIR=$(@D) START_DB=$(ROUTE)/$(DESIGN).odb \
	  laypnr -exit flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
endef

$(FINAL)/$(DESIGN).def: $(FINAL)/inputs.sha256
	$(finish_recipe)

# the tools that the flow and the own checks run, each of which must be installed
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy openroad sta yosys verilator z3; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present"
