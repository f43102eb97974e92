# a layout read before any change (runs/r32_reading.rst): the read slots' fields and gated trees,
# the clock tree's depth against the block's, the route stage's hold cells and the staging
# channel's fullest gcells; laypnr reads the route stage's databases, which openroad cannot
# (the release 1.3 snapshot: READING_BUILD=/var/cache/peafowl-smbd/r32_rel13)
READING_BUILD ?= $(R32_BUILD)
READING_OUT ?= build/reading/r32
READING_BLOCK ?= $(BUILD)
READING_SLOTS ?= $(R32_SLOTS)
READING_THREADS ?= 4
READING_LAYERS ?= M2 M3 M4 M5 M6 M7
READING_FILES = cts/$(DESIGN).def route/$(DESIGN).def route/$(DESIGN).odb route/shift.spef route/global_route.odb
READING_ENV = READING_ROUTE=$(READING_BUILD)/route READING_OUT=$(READING_OUT) READING_THREADS=$(READING_THREADS)

.PHONY: r32-reading

r32-reading:
	@mkdir -p $(READING_OUT)
	@for file in $(READING_FILES); do \
	  test -e $(READING_BUILD)/$$file || { echo "reading: $(READING_BUILD)/$$file is missing"; exit 1; }; \
	done
	$(PYTHON) scripts/slot_reading.py $(READING_BUILD) $(READING_OUT) --block $(READING_BLOCK) --slots $(READING_SLOTS)
	@for mode in func shift; do \
	  echo "laypnr -exit scripts/hold_reading.tcl ($$mode)"; \
	  $(READING_ENV) READING_MODE=$$mode laypnr -exit scripts/hold_reading.tcl > $(READING_OUT)/hold_$$mode.log 2>&1 || \
	    { tail -20 $(READING_OUT)/hold_$$mode.log; exit 1; }; \
	done
	$(PYTHON) scripts/reading_tables.py hold $(READING_BUILD) $(READING_OUT) --margin $(HOLD_MARGIN)
	$(READING_ENV) READING_LAYERS="$(READING_LAYERS)" laypnr -exit scripts/channel_reading.tcl \
	  > $(READING_OUT)/channel.log 2>&1 || { tail -20 $(READING_OUT)/channel.log; exit 1; }
	$(PYTHON) scripts/reading_tables.py channel $(READING_BUILD) $(READING_OUT)
