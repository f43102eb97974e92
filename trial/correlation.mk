# timing of the trial top level with the blocks as timing models and flat, compared path by path
CORRELATION := build/correlation
CORRELATION_VIEWS ?= build/$(DESIGN)_metal/views
CORRELATION_TOP ?= build/trial/final
CORRELATION_CORNERS := SS TT FF
CORRELATION_THREADS ?= 2

# pins whose full model and flat paths are reported beside the tables
CORRELATION_REPORT_PINS ?= u_port0/xport_hdr_data[14] u_port0/stor_tdata[69] u_port1/smb_req_data[12] \
  u_port1/smb_req_data[76] u_port0/xport_wr_valid u_port1/ahb_hrdata[7] u_port0/core_rst_n

# the bar of the Peafowl-SMBD integration notes (Accuracy of the timing models), in ps
CORRELATION_BAR := --optimism 5 --pessimism 20

CORRELATION_TABLES := $(foreach corner,$(CORRELATION_CORNERS),$(CORRELATION)/model_$(corner).csv $(CORRELATION)/flat_$(corner).csv)
CORRELATION_INPUTS = $(CORRELATION_TOP)/peafowl_nic_trial.v \
  $(CORRELATION_CORNERS:%=$(CORRELATION_TOP)/peafowl_nic_trial_%.spef) $(CORRELATION_VIEWS)/$(DESIGN).v \
  $(CORRELATION_CORNERS:%=$(CORRELATION_VIEWS)/$(DESIGN)_%.lib) $(CORRELATION_CORNERS:%=$(CORRELATION_VIEWS)/$(DESIGN)_%.spef) \
  $(CORRELATION_VIEWS)/$(DESIGN)_top.sdc

.PHONY: correlation correlation-crossings correlation-bad correlation-case

# The routed top and the views are followed by their hash and never named as prerequisites,
# because their own rules would then rebuild them. A missing file is a failure.
$(CORRELATION)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(CORRELATION_INPUTS); do test -e $$file || { echo "correlation: $$file is missing"; exit 1; }; done
	@sha256sum $(CORRELATION_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi

# one sta session for each corner and mode, with that corner's Liberty alone
define trial_timing
	TRIAL_CORNER=$(1) TRIAL_MODE=$(2) TRIAL_VIEWS=$(CORRELATION_VIEWS) TRIAL_MODEL=$(3) TRIAL_OUT=$(basename $@) \
	  TRIAL_LIBS="$(call views_libs,$(1))" TRIAL_NETLIST=$(CORRELATION_TOP)/peafowl_nic_trial.v \
	  TRIAL_SPEF=$(CORRELATION_TOP)/peafowl_nic_trial_$(1).spef TRIAL_SDC=trial/trial.sdc \
	  TRIAL_THREADS=$(CORRELATION_THREADS) TRIAL_REPORT_PINS="$(CORRELATION_REPORT_PINS)" \
	  /usr/bin/time -f "time %e s, peak %M kB" -o $(basename $@).time \
	  sta -no_init -no_splash -exit scripts/trial_timing.tcl > $(basename $@).log 2>&1 || \
	  { grep '^trial_timing:\|^Error' $(basename $@).log | tail -20; rm -f $@; exit 1; }
	@grep '^trial_timing: .*\(boundary pins\|untimed\|done\)' $(basename $@).log
endef

$(CORRELATION)/model_%.csv: $(CORRELATION)/inputs.sha256 scripts/trial_timing.tcl trial/trial.sdc
	$(call trial_timing,$*,model,)

$(CORRELATION)/flat_%.csv: $(CORRELATION)/inputs.sha256 scripts/trial_timing.tcl trial/trial.sdc
	$(call trial_timing,$*,flat,)

# the comparison runs every time, so that a failure is never hidden by an older report
correlation: $(CORRELATION_TABLES)
	@$(PYTHON) scripts/correlate.py $(CORRELATION_BAR) \
	  $(foreach corner,$(CORRELATION_CORNERS),--corner $(corner) $(CORRELATION)/model_$(corner).csv $(CORRELATION)/flat_$(corner).csv) \
	  > $(CORRELATION)/correlation.txt; status=$$?; cat $(CORRELATION)/correlation.txt; exit $$status

# Port paths of the block alone whose launch and capture clocks differ, timed with the block's
# functional constraints less the bounds between the clocks and their hold exclusions, which the
# models leave out. Every port's worst path to each capture clock is kept. core_rst_n has no
# launch clock (its bound names no -to) and is left out of the list.
CORRELATION_CROSSINGS := $(CORRELATION)/crossings

$(CORRELATION_CROSSINGS)/func_less_clock_bounds.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^set_max_delay .* -from \[get_clocks [a-z_]*\] -to /d; /^set_false_path -hold -from \[get_clocks [a-z_]*\] -to /d' $< > $@
	@test $$(($$(wc -l < $<) - $$(wc -l < $@))) -eq 4 || { echo "correlation: not exactly four lines taken out of $<"; rm -f $@; exit 1; }

$(CORRELATION_CROSSINGS)/block_%.csv: $(CORRELATION)/inputs.sha256 $(CORRELATION_CROSSINGS)/func_less_clock_bounds.sdc scripts/trial_timing.tcl
	TRIAL_CORNER=$* TRIAL_MODE=block TRIAL_VIEWS=$(CORRELATION_VIEWS) TRIAL_OUT=$(basename $@) \
	  TRIAL_LIBS="$(call views_libs,$*)" TRIAL_SDC=$(CORRELATION_CROSSINGS)/func_less_clock_bounds.sdc \
	  TRIAL_THREADS=$(CORRELATION_THREADS) /usr/bin/time -f "time %e s, peak %M kB" -o $(basename $@).time \
	  sta -no_init -no_splash -exit scripts/trial_timing.tcl > $(basename $@).log 2>&1 || \
	  { grep '^trial_timing:\|^Error' $(basename $@).log | tail -20; rm -f $@; exit 1; }

correlation-crossings: $(CORRELATION_CORNERS:%=$(CORRELATION_CROSSINGS)/block_%.csv)
	@for table in $^; do echo "$$table:"; awk -F, '!/^#|^check,/ && $$8 != "untimed" && $$6 != "-" && $$6 != $$7' $$table; done

# The bad case: the SS model with the setup arc of xport_hdr_valid 50 ps faster, timed as the
# real one. Its comparison must fail on that pin of both copies and on nothing that the real
# comparison passes. An excerpt of its tables is kept in tests/cases for the check without layouts.
CORRELATION_BAD := $(CORRELATION)/faster_arc
CORRELATION_CASE := tests/cases/correlation_faster_arc
CORRELATION_EXCERPT := xport_hdr_valid|xport_hdr_data\[([0-3]|42)\]|xport_idle|xport_wr_credit\[[0-1]\]|ahb_hsel|ahb_haddr\[[0-1]\]|smb_req_valid|stor_tvalid

$(CORRELATION_BAD)/$(DESIGN)_SS.lib: $(CORRELATION)/inputs.sha256 $(CORRELATION_CASE).py
	@mkdir -p $(@D)
	$(PYTHON) $(CORRELATION_CASE).py $(CORRELATION_VIEWS)/$(DESIGN)_SS.lib --pin xport_hdr_valid --faster 50 -o $@

$(CORRELATION_BAD)/model_SS.csv: $(CORRELATION_BAD)/$(DESIGN)_SS.lib scripts/trial_timing.tcl trial/trial.sdc
	$(call trial_timing,SS,model,$<)

correlation-bad: $(CORRELATION_BAD)/model_SS.csv $(CORRELATION)/flat_SS.csv
	@$(PYTHON) scripts/correlate.py $(CORRELATION_BAR) --corner SS $(CORRELATION)/model_SS.csv $(CORRELATION)/flat_SS.csv \
	  > $(CORRELATION_BAD)/real.txt; true
	@$(PYTHON) scripts/correlate.py $(CORRELATION_BAR) --corner SS $< $(CORRELATION)/flat_SS.csv > $(CORRELATION_BAD)/bad.txt; \
	  status=$$?; test $$status -eq 1 || { echo "correlation-bad: exit $$status on the faster arc, expected 1"; exit 1; }
	@grep '^FAIL' $(CORRELATION_BAD)/real.txt | sed 's/:.*//' | LC_ALL=C sort > $(CORRELATION_BAD)/real.fails
	@grep '^FAIL' $(CORRELATION_BAD)/bad.txt | sed 's/:.*//' | LC_ALL=C sort | comm -23 - $(CORRELATION_BAD)/real.fails \
	  | diff - $(CORRELATION_CASE).fails
	@for mode in model flat; do \
	  table=$(CORRELATION)/$${mode}_SS.csv; test $$mode = flat || table=$<; \
	  { echo "# excerpt generated by make correlation-bad (trial/correlation.mk) from $$table"; \
	    grep -E '^#|^check,|^[a-z]+,u_port[01]/($(CORRELATION_EXCERPT)),' $$table; } > $(CORRELATION_CASE)_$$mode.csv; \
	done
	@echo "correlation-bad: the faster arc fails as listed, excerpt written to $(CORRELATION_CASE)_{model,flat}.csv"

# the check without layouts: the committed excerpt must fail exactly as listed
correlation-case:
	@mkdir -p $(CORRELATION)
	@$(PYTHON) scripts/correlate.py $(CORRELATION_BAR) --corner SS $(CORRELATION_CASE)_model.csv $(CORRELATION_CASE)_flat.csv \
	  > $(CORRELATION)/case.txt; status=$$?; \
	  test $$status -eq 1 || { cat $(CORRELATION)/case.txt; echo "correlate: exit $$status on the bad case, expected 1"; exit 1; }
	@grep '^FAIL' $(CORRELATION)/case.txt | sed 's/:.*//' | LC_ALL=C sort | diff - $(CORRELATION_CASE).fails
	@echo "correlate: the bad case fails as listed"
