# synthesis: gatesyn
$(SYNTH)/$(DESIGN).v: $(SYNTH)/inputs.sha256
	STAGE_DIR=$(@D) SYNTH_PARAMETERS="READ_SLOTS=$(READ_SLOTS)" \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|ERROR" $(@D)/synth.log || true

# floorplan, pins, power grid and scan swap: laypnr, on settings that floorplan.py and pins.py write
$(FLOORPLAN)/$(DESIGN).def: $(FLOORPLAN)/inputs.sha256
	$(PYTHON) flow/floorplan.py --tcl $(@D)/plan.tcl > $(@D)/plan.txt
	$(PYTHON) flow/pins.py $(SYNTH)/$(DESIGN).v --tcl $(@D)/pins.tcl > $(@D)/pins.txt
	STAGE_DIR=$(@D) NETLIST=$(SYNTH)/$(DESIGN).v \
	  laypnr -exit flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	$(PYTHON) flow/power_sources.py $@ > $(@D)/power_sources.toml

# placement, scan stitching and reports: laypnr
$(PLACE)/$(DESIGN).def: $(PLACE)/inputs.sha256
	STAGE_DIR=$(@D) START_DB=$(FLOORPLAN)/$(DESIGN).odb \
	  laypnr -exit flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
