# The workload run over a long window at 16 read slots (the metal-only change's sources) and at 32
# (the derivative's), each with the long-window bench patch, outside continuous integration and
# sign-off: poppy, one thread a run.
LONG_WORKLOAD ?= build/long_workload
LONG_WORKLOAD_CYCLES ?= 300000
LONG_WORKLOAD_SPAN ?= 30000
LONG_WORKLOAD_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
LONG_WORKLOAD_TIMEOUT_S ?= 1200
LONG_WORKLOAD_PATCHES_16 = $(METAL_PATCHES) derivative/long_workload_bench.patch
LONG_WORKLOAD_PATCHES_32 = $(R32_PATCHES) derivative/long_workload_bench.patch
LONG_WORKLOAD_RUNS := $(foreach slots,16 32,$(foreach seed,$(LONG_WORKLOAD_SEEDS),$(LONG_WORKLOAD)/slots$(slots)/seed$(seed)/sim.log))

.PHONY: long-workload long-workload-src

long-workload: $(LONG_WORKLOAD)/summary.csv

long-workload-src:
	$(MAKE) --no-print-directory eco-src ECO_BUILD=$(LONG_WORKLOAD)/slots16 ECO_PATCHES="$(LONG_WORKLOAD_PATCHES_16)"
	$(MAKE) --no-print-directory eco-src ECO_BUILD=$(LONG_WORKLOAD)/slots32 ECO_PATCHES="$(LONG_WORKLOAD_PATCHES_32)"

# the copy's sources in compile order, with the clock-gate cell models and the macros' models
long_workload_files = tests/cells/cell_models.v $(sort $(wildcard $(1)/src/macros/*.sv)) \
  $(addprefix $(1)/src/,$(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["files"] + design["bench"]["files"]))' $(1)/src/design.json))

# A run that fails, crashes or times out still writes its log and exit code, so that every case
# runs and the summary names each one that did not pass.
$(LONG_WORKLOAD)/%/sim.log: long-workload-src
	@rm -rf $(@D) && mkdir -p $(@D)
	@printf '%s\n' $(call long_workload_files,$(LONG_WORKLOAD)/$(*D)) > $(@D)/files.f
	@seed=$(patsubst seed%,%,$(*F)); start=$$(date +%s%N); \
	  timeout $(LONG_WORKLOAD_TIMEOUT_S) poppy sim -f $(@D)/files.f --top tb_peafowl_smbd --threads 1 --build-threads 1 \
	    --seed $$seed +test=workload +seed=$$seed +workload_cycles=$(LONG_WORKLOAD_CYCLES) +workload_span=$(LONG_WORKLOAD_SPAN) \
	    > $@ 2>&1; echo $$? > $(@D)/exit_code; \
	  echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(@D)/wall_ms; \
	  echo "$(*D) $(*F): exit $$(cat $(@D)/exit_code), $$(grep -h '^BENCH' $@ | tail -1), $$(cat $(@D)/wall_ms) ms"

$(LONG_WORKLOAD)/summary.csv: $(LONG_WORKLOAD_RUNS) scripts/long_workload.py
	$(PYTHON) scripts/long_workload.py $(LONG_WORKLOAD_RUNS) --spans $(LONG_WORKLOAD)/spans.csv -o $@
