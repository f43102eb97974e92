# Power of revision B during its memory test: poppy runs the test on the routed netlist with the
# cell and macro models of the scan simulation and dumps the window from the start's write to
# the read that shows done; OpenSTA reads that VCD with the SS parasitics. Outside CI and sign-off.
REVB_BUILD ?= build/$(DESIGN)_revb
MBIST_POWER ?= build/mbist_power
MBIST_POWER_NETLIST ?= $(REVB_BUILD)/final/$(DESIGN).v
MBIST_POWER_SPEF ?= $(REVB_BUILD)/views/$(DESIGN)_SS.spef
MBIST_POWER_THREADS ?= 4
MBIST_POWER_LIMITS ?= signoff/$(DESIGN).limits.toml

.PHONY: mbist-power

# sign-off's fixed power for each macro type, as type and milliwatts
mbist_power_macro_mw = $(shell sed -n 's/^macro_mw\.\([A-Za-z0-9_]*\) *= *\([0-9.]*\).*/\1 \2/p' $(MBIST_POWER_LIMITS))

mbist-power: $(CHECKS)/models/cells.v
	@for file in $(MBIST_POWER_NETLIST) $(MBIST_POWER_SPEF) $(MBIST_POWER_LIMITS); do \
	  test -e $$file || { echo "FAIL  mbist-power: $$file is missing"; exit 1; }; done
	@rm -rf $(MBIST_POWER) && mkdir -p $(MBIST_POWER)

	@start=$$(date +%s); \
	  poppy sim --top mbist_power_tb --threads $(MBIST_POWER_THREADS) --seed 1 --timescale 1ns/1ps \
	    $(CELL_MODELS) $(MACRO_MODELS) $(MBIST_POWER_NETLIST) tests/mbist_power/mbist_power_tb.sv \
	    +vcd=$(MBIST_POWER)/mbist_power.vcd > $(MBIST_POWER)/sim.log 2>&1; \
	  echo $$? > $(MBIST_POWER)/sim.status; echo $$(( $$(date +%s) - start )) > $(MBIST_POWER)/sim.wall_s
	@grep -h '^mbist_power_tb: window' $(MBIST_POWER)/sim.log > $(MBIST_POWER)/window.txt; \
	  if [ "$$(cat $(MBIST_POWER)/sim.status)" != 0 ] || ! grep -q '^MBIST POWER SIM PASS' $(MBIST_POWER)/sim.log || \
	    [ ! -s $(MBIST_POWER)/window.txt ]; then \
	    echo "FAIL  mbist-power: simulation exit $$(cat $(MBIST_POWER)/sim.status), $$(grep -h -m 1 -E 'mbist_power_tb|error|Error' $(MBIST_POWER)/sim.log)" \
	      | tee $(MBIST_POWER)/result.txt; exit 1; fi

	@# variables still X when the window opens, from the VCD's initial values
	@awk '/^\$$dumpvars/ { open = 1; next } open && /^\$$end/ { exit } \
	  open { count++; if ($$0 ~ /^[xX]/ || $$0 ~ /^b[01]*[xX]/) unknown++ } \
	  END { printf "mbist_power_x_at_start %d of %d VCD values\n", unknown, count }' \
	  $(MBIST_POWER)/mbist_power.vcd > $(MBIST_POWER)/x_start.txt

	@start=$$(date +%s); \
	  MBIST_POWER_LIBS="$(LIB_FILES)" MBIST_POWER_NETLIST=$(MBIST_POWER_NETLIST) MBIST_POWER_SPEF=$(MBIST_POWER_SPEF) \
	  MBIST_POWER_SDC=$(SDC_FUNC) MBIST_POWER_VCD=$(MBIST_POWER)/mbist_power.vcd MBIST_POWER_SCOPE=mbist_power_tb/dut \
	  MBIST_POWER_WINDOW_NS=$$(sed -n 's/.* window_ns \([0-9.]*\) .*/\1/p' $(MBIST_POWER)/window.txt) \
	  MBIST_POWER_MACRO_MW="$(mbist_power_macro_mw)" MBIST_POWER_OUT=$(MBIST_POWER) MBIST_POWER_LABEL=mbist_power \
	  sta -no_init -no_splash -threads $(MBIST_POWER_THREADS) -exit scripts/mbist_power.tcl > $(MBIST_POWER)/sta.log 2>&1; \
	  echo $$? > $(MBIST_POWER)/sta.status; echo $$(( $$(date +%s) - start )) > $(MBIST_POWER)/sta.wall_s

	@{ cat $(MBIST_POWER)/window.txt $(MBIST_POWER)/x_start.txt; grep -h '^mbist_power' $(MBIST_POWER)/sta.log; \
	  if [ "$$(cat $(MBIST_POWER)/sta.status)" = 0 ] && grep -q '^mbist_power total_mw' $(MBIST_POWER)/sta.log; then \
	    echo "pass  mbist-power: simulation $$(cat $(MBIST_POWER)/sim.wall_s) s, power $$(cat $(MBIST_POWER)/sta.wall_s) s"; \
	  else echo "FAIL  mbist-power: power exit $$(cat $(MBIST_POWER)/sta.status), $$(grep -h -m 1 -E 'Error|FAIL' $(MBIST_POWER)/sta.log)"; fi; \
	  } > $(MBIST_POWER)/result.txt
	@cat $(MBIST_POWER)/result.txt
	@! grep -q '^FAIL' $(MBIST_POWER)/result.txt
