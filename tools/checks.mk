CHECKS := build/checks
CHECK_THREADS := 4
CHECK_RTL_ROOT ?= .
MACRO_MODELS := $(MACROS:%=macros/%.sv)
CELL_MODELS := $(CHECKS)/models/cells.v tests/cells/cell_models.v

.PHONY: checks checks-cases equiv equiv-case flow-gates flow-gates-case scan-sim scan-sim-case \
  xcheck xcheck-case slvt slvt-case skew skew-case

checks: equiv flow-gates scan-sim xcheck slvt skew

checks-cases: equiv-case flow-gates-case scan-sim-case xcheck-case slvt-case skew-case

# the checks read the flow's results as they stand and never name them as prerequisites, because
# make would then start a stage of the flow; a missing input is a failure
define need
	@for file in $(1); do test -e $$file || { echo "FAIL  inputs: $$file is missing"; exit 1; }; done
endef

# an RTL copy with a patch of tests/cases applied, for the cases that need a changed design
define patched_rtl
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(CHECK_RTL_ROOT)/rtl $(1)/
	patch -s -p1 -d $(1) < $(2)
endef

# a case passes when its check exits 1 and prints exactly the misses listed beside it
define expect_misses
	@status=$$(cat $(1).status); test "$$status" = 1 || { echo "$(2): exit $$status on the bad case, expected 1"; exit 1; }
	@grep -o '^FAIL  [a-z -]*' $(1) | sed 's/ *$$//' | diff - $(3)
	@echo "$(2): the bad case fails as listed"
endef

# equivalence: eqcheck, netlist against the RTL
#
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# resolved folder with its inputs in in/. The scan outputs are taken off both sides because the
# RTL ties them low, and scan_en is held at 0. control_rule is off because the block has two
# clocks, so glitches on clocks and resets and the crossings are not judged here. Where the reference
# holds an X or an undriven net, the netlist may take any value there, as synthesis may. Pinless cells
# (taps, fill) carry no logic and have no Liberty view, so they are left out of the netlist copy.
EQUIV_NETLIST ?= $(PLACE)/$(DESIGN).v
EQUIV_STAGES ?= $(SYNTH)/stages
# A change made on a routed layout keeps its register names, whose suffix tells the flop kind that
# synthesis inferred. Where the change took registers out of a reset, the copy takes the names of
# the sources' synthesis, without which eqcheck found no relation in 600 s on the core-reset fix.
EQUIV_SYNTH ?= $(dir $(EQUIV_STAGES))$(DESIGN).v
# a spare flip-flop that a metal-only change took keeps its own name; the change's log says which
# register it holds, and without that name eqcheck found no relation on the metal-only change's fix
EQUIV_SPARE_LOGS ?=
EQUIV_BUDGET_S ?= 600

define equiv_run
	rm -rf $(1) && mkdir -p $(1)/in
	cp -r $(EQUIV_STAGES) $(1)/in/stages
	gatesyn ref --top $(DESIGN) -G READ_SLOTS=$(READ_SLOTS) $(LIB_FILES:%=--lib %) --remove-port scan_out \
	  --threads $(CHECK_THREADS) --findings $(1)/in/findings.txt -o $(1)/in/ref.v \
	  $(addprefix $(2)/,$(RTL_FILES)) > $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }

	sed -e '1,/);/{/^ *scan_out,$$/d;s/ scan_out,//;}' -e 's/^\( *\)output \[15:0\] scan_out;$$/\1wire [15:0] scan_out;/' \
	  -e '/^ [A-Za-z0-9_]* [^ ]* ();$$/d' $(EQUIV_NETLIST) > $(1)/in/netlist.v
	$(PYTHON) scripts/register_names.py $(1)/in/netlist.v --names $(EQUIV_SYNTH) $(if $(EQUIV_SPARE_LOGS),--spares $(EQUIV_SPARE_LOGS))
	@test $$(grep -c '^ *wire \[15:0\] scan_out;$$' $(1)/in/netlist.v) = 1 && \
	  test $$(sed -n '1,/);/p' $(1)/in/netlist.v | grep -c -w scan_out) = 0 || \
	  { echo "equiv: scan_out was not taken off the netlist copy"; exit 1; }

	cp tools/equiv.yaml $(1)/job.yaml
	printf '%s\n' "verilog_design1_top: '$(DESIGN)'" "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(LIB_FILES))]" \
	  "threads: $(CHECK_THREADS)" "budget_wall_s: $(EQUIV_BUDGET_S)" >> $(1)/job.yaml
	@grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt > $(1)/x_findings.txt; \
	  if [ -s $(1)/x_findings.txt ]; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi >> $(1)/job.yaml
	@cd $$(cd $(1) && pwd -P) && start=$$(date +%s) && \
	  { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; } && \
	  echo "$$(( $$(date +%s) - start ))" > wall_s
	@grep -h 'Verdict:' $(1)/eqcheck.out | tail -1 | sed 's/.*Verdict: //' > $(1)/verdict.txt
	@code=$$(cat $(1)/exit_code); \
	  if [ "$$code" = 0 ]; then echo "pass  equivalence: $$(cat $(1)/verdict.txt), $$(cat $(1)/wall_s) s" ; \
	  else echo "FAIL  equivalence: exit $$code, $$(cat $(1)/verdict.txt), $$(cat $(1)/wall_s) s"; fi > $(1)/result.txt; \
	  if [ -s $(1)/x_findings.txt ]; then echo "note  equivalence: X of the RTL taken as any value at: $$(paste -s -d ';' $(1)/x_findings.txt)" >> $(1)/result.txt; fi
	@cat $(1)/result.txt
endef

comma := ,

equiv:
	$(call need,$(EQUIV_NETLIST) $(EQUIV_STAGES))
	$(call equiv_run,$(CHECKS)/equiv,$(CHECK_RTL_ROOT))
	@test "$$(cat $(CHECKS)/equiv/exit_code)" = 0

# the RTL's block identifier changed after layout; only exit 1, a difference found, counts
equiv-case:
	$(call need,$(EQUIV_NETLIST) $(EQUIV_STAGES))
	$(call patched_rtl,$(CHECKS)/equiv_case/design,tests/cases/equiv_changed_id.patch)
	$(call equiv_run,$(CHECKS)/equiv_case/run,$(CHECKS)/equiv_case/design)
	@cp $(CHECKS)/equiv_case/run/exit_code $(CHECKS)/equiv_case/run/result.txt.status
	$(call expect_misses,$(CHECKS)/equiv_case/run/result.txt,equiv,tests/cases/equiv_changed_id.fails)

# four-state simulation of the RTL: poppy
define xcheck_run
	@mkdir -p $(1)
	@poppy sim --top xcheck_tb --threads 1 --seed 1 tests/cells/cell_models.v $(MACRO_MODELS) \
	  $(addprefix $(2)/,$(RTL_FILES)) tests/xcheck/xcheck_tb.sv > $(1)/xcheck.log 2>&1; echo $$? > $(1)/exit_code
	@code=$$(cat $(1)/exit_code); last=$$(grep -E '^XCHECK (PASS|FAIL)' $(1)/xcheck.log | tail -1); \
	  grep -h '^xcheck: .* checked' $(1)/xcheck.log; \
	  if [ "$$code" = 0 ] && [ "$$last" = "XCHECK PASS" ]; then echo "pass  control outputs known: $$last"; \
	  else echo "FAIL  control outputs known: exit $$code, $${last:-no verdict}"; \
	    grep -m 5 'xcheck: .* is ' $(1)/xcheck.log; fi > $(1)/result.txt; \
	  cat $(1)/result.txt; if grep -q '^FAIL' $(1)/result.txt; then echo 1; else echo 0; fi > $(1)/result.txt.status
endef

xcheck:
	$(call xcheck_run,$(CHECKS)/xcheck,$(CHECK_RTL_ROOT))
	@test "$$(cat $(CHECKS)/xcheck/result.txt.status)" = 0

# ahb_hresp loses its reset value
xcheck-case:
	$(call patched_rtl,$(CHECKS)/xcheck_case/design,tests/cases/xcheck_unreset.patch)
	$(call xcheck_run,$(CHECKS)/xcheck_case,$(CHECKS)/xcheck_case/design)
	$(call expect_misses,$(CHECKS)/xcheck_case/result.txt,xcheck,tests/cases/xcheck_unreset.fails)

# flow gates on the placed database: laypnr on the DEF, one session for each mode
GATES_DEF ?= $(PLACE)/$(DESIGN).def
GATES_LOG ?= $(PLACE)/place.log
GATES_MODES ?= func:$(SDC_FUNC) shift:$(SDC_SHIFT)

# a session passes only when it ends with its count of failures
define gates_run
	@rm -rf $(1) && mkdir -p $(1)
	@$(foreach mode,$(3),mode=$(word 1,$(subst :, ,$(mode))); \
	  DEF_FILE=$(2) SDC_FILE=$(word 2,$(subst :, ,$(mode))) MODE=$$mode REPORT_DIR=$(1) THREADS=$(CHECK_THREADS) \
	  $(if $(filter $(mode),$(firstword $(3))),LAYOUT_CHECKS=1 PLACE_LOG=$(4)) \
	  laypnr -exit scripts/check_flow_gates.tcl > $(1)/$$mode.log 2>&1; echo $$? > $(1)/$$mode.status;)
	@for log in $(foreach mode,$(3),$(1)/$(word 1,$(subst :, ,$(mode))).log); do \
	  grep -h -E '^(pass|FAIL)  ' $$log; \
	  grep -q -E '^[0-9]+ failed$$' $$log || echo "FAIL  session: $$log ended early, $$(grep -h -E 'ERROR|Error' $$log | head -1)"; \
	done > $(1)/result.txt
	@cat $(1)/result.txt
	@if grep -q '^FAIL' $(1)/result.txt; then echo 1; else echo 0; fi > $(1)/result.txt.status
endef

flow-gates:
	$(call need,$(GATES_DEF) $(GATES_LOG))
	$(call gates_run,$(CHECKS)/flow_gates,$(GATES_DEF),$(GATES_MODES),$(GATES_LOG))
	@test "$$(cat $(CHECKS)/flow_gates/result.txt.status)" = 0

# overlapping macros, one in the notch, open supply pins, a broken grid, an unclocked register, a
# port that the constraints and the placement log name but the design lacks
flow-gates-case:
	$(call gates_run,$(CHECKS)/flow_gates_case,tests/cases/flow_gates_bad.def,func:tests/cases/flow_gates_bad.sdc,tests/cases/flow_gates_bad_place.log)
	$(call expect_misses,$(CHECKS)/flow_gates_case/result.txt,flow-gates,tests/cases/flow_gates_bad.fails)

# scan shift through every chain of the netlist: cell models from the Liberty by Yosys, simulation by poppy
SCAN_NETLIST ?= $(PLACE)/$(DESIGN).v

$(CHECKS)/models/cells.v: $(CELL_LIBS)
	@mkdir -p $(@D)
	for lib in $(filter-out %.gz,$(CELL_LIBS)); do cp $$lib $(@D)/; done
	for lib in $(filter %.gz,$(CELL_LIBS)); do gzip -dc $$lib > $(@D)/$$(basename $$lib .gz); done
	for lib in $(notdir $(CELL_LIBS:.gz=)); do echo "read_liberty -ignore_miss_func -ignore_miss_data_latch $(@D)/$$lib"; done > $(@D)/models.ys
	echo "write_verilog -noattr $@" >> $(@D)/models.ys
	yosys -q -s $(@D)/models.ys > $(@D)/yosys.log 2>&1 || { tail -5 $(@D)/yosys.log; exit 1; }

define scan_run
	@rm -rf $(1) && mkdir -p $(1)
	@$(PYTHON) scripts/check_scan_shift.py $(2) --chains $(SCAN_CHAINS) --svh $(1)/chains.svh > $(1)/trace.txt; \
	  echo $$? > $(1)/trace.status
	@if [ "$$(cat $(1)/trace.status)" = 0 ]; then \
	  poppy sim --top scan_shift_tb --threads $(CHECK_THREADS) --seed 1 --timescale 1ns/1ps +incdir+$(1) \
	    $(CELL_MODELS) $(MACRO_MODELS) $(2) tests/scan/scan_shift_tb.sv > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status; \
	else echo "not run: the trace failed" > $(1)/sim.log; echo 1 > $(1)/sim.status; fi
	@{ grep -h -E '^(pass|FAIL)  ' $(1)/trace.txt $(1)/sim.log; \
	  grep -q '^SCAN PASS' $(1)/sim.log || echo "FAIL  scan simulation: exit $$(cat $(1)/sim.status), $$(grep -h -E '^SCAN|ERROR' $(1)/sim.log | head -1)"; \
	  } > $(1)/result.txt
	@cat $(1)/trace.txt | grep -v -E '^(pass|FAIL)  '; cat $(1)/result.txt
	@if grep -q '^FAIL' $(1)/result.txt || [ "$$(cat $(1)/sim.status)" != 0 ]; then echo 1; else echo 0; fi > $(1)/result.txt.status
endef

scan-sim: $(CHECKS)/models/cells.v
	$(call need,$(SCAN_NETLIST))
	$(call scan_run,$(CHECKS)/scan,$(SCAN_NETLIST))
	@test "$$(cat $(CHECKS)/scan/result.txt.status)" = 0

# one scan flop loses its scan enable, which the trace along SI cannot see
scan-sim-case: $(CHECKS)/models/cells.v
	$(call need,$(SCAN_NETLIST))
	@mkdir -p $(CHECKS)/scan_case
	sed -f tests/cases/scan_enable_open.sed $(SCAN_NETLIST) > $(CHECKS)/scan_case/netlist.v
	$(call scan_run,$(CHECKS)/scan_case/run,$(CHECKS)/scan_case/netlist.v)
	$(call expect_misses,$(CHECKS)/scan_case/run/result.txt,scan-sim,tests/cases/scan_enable_open.fails)

# share of SLVT cells
SLVT_NETLISTS ?= $(SYNTH)/$(DESIGN).v $(PLACE)/$(DESIGN).def

slvt:
	@mkdir -p $(CHECKS)/slvt
	@$(PYTHON) scripts/check_slvt.py $(SLVT_NETLISTS) > $(CHECKS)/slvt/result.txt; \
	  status=$$?; cat $(CHECKS)/slvt/result.txt; exit $$status

slvt-case:
	@mkdir -p $(CHECKS)/slvt_case
	@$(PYTHON) scripts/check_slvt.py tests/cases/slvt_bad.v > $(CHECKS)/slvt_case/result.txt; \
	  echo $$? > $(CHECKS)/slvt_case/result.txt.status; cat $(CHECKS)/slvt_case/result.txt
	$(call expect_misses,$(CHECKS)/slvt_case/result.txt,slvt,tests/cases/slvt_bad.fails)

# port-register skew at both corners on the database with a clock tree: laypnr
SKEW_DEF ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN).def $(BUILD)/route/$(DESIGN).def $(BUILD)/cts/$(DESIGN).def))
SKEW_FF_LIBS := $(subst _SS_nldm,_FF_nldm,$(LIB_FILES))

define skew_run
	@rm -rf $(1) && mkdir -p $(1)
	@DEF_FILE=$(2) SDC_FILE=$(3) CORNER=SS REPORT_DIR=$(1) THREADS=$(CHECK_THREADS) \
	  laypnr -exit scripts/check_skew.tcl > $(1)/SS.log 2>&1; echo $$? > $(1)/SS.status
	@DEF_FILE=$(2) SDC_FILE=$(3) CORNER=FF REPORT_DIR=$(1) THREADS=$(CHECK_THREADS) LIB_FILES="$(SKEW_FF_LIBS)" \
	  laypnr -exit scripts/check_skew.tcl > $(1)/FF.log 2>&1; echo $$? > $(1)/FF.status
	@for corner in SS FF; do \
	  grep -h -E '^(pass|FAIL)  ' $(1)/$$corner.log; \
	  grep -q -E '^[0-9]+ failed$$' $(1)/$$corner.log || echo "FAIL  session: $$corner ended early, $$(grep -h -E 'ERROR|Error' $(1)/$$corner.log | head -1)"; \
	done > $(1)/result.txt
	@cat $(1)/result.txt
	@if grep -q '^FAIL' $(1)/result.txt; then echo 1; else echo 0; fi > $(1)/result.txt.status
endef

skew:
	@test -n "$(SKEW_DEF)" || { echo "FAIL  skew: no clock tree database (none of $(BUILD)/final, route or cts/$(DESIGN).def)"; exit 1; }
	$(call skew_run,$(CHECKS)/skew,$(SKEW_DEF),$(SDC_FUNC))
	@test "$$(cat $(CHECKS)/skew/result.txt.status)" = 0

# a register behind ten more buffers than the other port registers
skew-case:
	$(call skew_run,$(CHECKS)/skew_case,tests/cases/skew_bad.def,tests/cases/skew_bad.sdc)
	$(call expect_misses,$(CHECKS)/skew_case/result.txt,skew,tests/cases/skew_bad.fails)
