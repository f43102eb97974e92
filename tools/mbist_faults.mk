# Fault cases of revision B's memory test: poppy on a copy of the metal-only change's sources with the
# revision B patch, the faulty macro models in place of macros/, one compile kept in a cache for
# every case, cases side by side at one thread each. The model bench holds the same cases to the
# reference with the models alone, without the design.
REVB_RTL_PATCH ?= revb/mbist_rtl.patch
MBIST_FAULTS_PATCHES ?= $(METAL_PATCHES) $(REVB_RTL_PATCH) revb/core_reset_rtl.patch
MBIST_FAULTS_CASES ?= tests/mbist/cases.txt
MBIST_FAULTS_THREADS ?= 4
MBIST_FAULTS_TIMEOUT_S ?= 300

# a mutant or other change of the RTL on top of the revision B patch, run in a folder of its own
FAULT_EXTRA_PATCH ?=
MBIST_FAULTS ?= build/mbist_faults$(if $(FAULT_EXTRA_PATCH),_$(basename $(notdir $(FAULT_EXTRA_PATCH))))

MBIST_FAULTS_CASE := build/mbist_faults_case
MBIST_FAULTS_CASE_PATCH := tests/cases/mbist_no_element.patch
MBIST_FAULTS_CASE_NAMES := fault_free force_desc2

MBIST_FAULT_MODELS := macros_fault/memory_fault_pkg.sv $(sort $(wildcard macros_fault/fake*.sv))

.PHONY: mbist-faults mbist-faults-case mbist-models mbist-faults-src mbist-faults-case-src

# the copy's design files in compile order, between the cell and macro models and the bench
mbist_faults_files = tests/cells/cell_models.v $(MBIST_FAULT_MODELS) \
  $(addprefix $(1)/src/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(1)/src/design.json)) tests/mbist/mbist_tb.sv

define mbist_faults_prepare
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/files.f
	@rm -rf $(1)/cache $(1)/runs
endef

# a failing, crashed or timed-out case is listed by name and fails the run
mbist_faults_driver = $(PYTHON) scripts/mbist_faults.py run --cases $(MBIST_FAULTS_CASES) --out $(1)/runs \
  --jobs $(MBIST_FAULTS_THREADS) --timeout $(MBIST_FAULTS_TIMEOUT_S) --label $(2) \
  --command "poppy sim -f $(1)/files.f --top $(3) --threads 1 --build-threads 1 --seed 1 --cache $(1)/cache"

mbist-models:
	$(call mbist_faults_prepare,$(MBIST_FAULTS)/models,tests/cells/cell_models.v $(MBIST_FAULT_MODELS) tests/mbist/macro_fault_tb.sv)
	$(call mbist_faults_driver,$(MBIST_FAULTS)/models,mbist-models,macro_fault_tb)

mbist-faults-src:
	@test -e "$(REVB_RTL_PATCH)" || { echo "mbist-faults: the revision B patch $(REVB_RTL_PATCH) is missing"; exit 1; }
	$(MAKE) --no-print-directory eco-src ECO_BUILD=$(MBIST_FAULTS) ECO_PATCHES="$(strip $(MBIST_FAULTS_PATCHES) $(FAULT_EXTRA_PATCH))"

mbist-faults: mbist-models mbist-faults-src
	$(call mbist_faults_prepare,$(MBIST_FAULTS),$(call mbist_faults_files,$(MBIST_FAULTS)))
	$(call mbist_faults_driver,$(MBIST_FAULTS),mbist-faults,mbist_tb)

# a sequencer without one March element: the bench must miss the case that only that element finds
mbist-faults-case-src:
	@test -e "$(REVB_RTL_PATCH)" || { echo "mbist-faults-case: the revision B patch $(REVB_RTL_PATCH) is missing"; exit 1; }
	$(MAKE) --no-print-directory eco-src ECO_BUILD=$(MBIST_FAULTS_CASE) ECO_PATCHES="$(MBIST_FAULTS_PATCHES) $(MBIST_FAULTS_CASE_PATCH)"

mbist-faults-case: mbist-faults-case-src
	$(call mbist_faults_prepare,$(MBIST_FAULTS_CASE),$(call mbist_faults_files,$(MBIST_FAULTS_CASE)))
	@$(call mbist_faults_driver,$(MBIST_FAULTS_CASE),mbist-faults-case,mbist_tb) --only $(MBIST_FAULTS_CASE_NAMES) \
	  > $(MBIST_FAULTS_CASE)/result.txt 2>&1; echo $$? > $(MBIST_FAULTS_CASE)/result.txt.status
	@cat $(MBIST_FAULTS_CASE)/result.txt
	@status=$$(cat $(MBIST_FAULTS_CASE)/result.txt.status); test "$$status" = 1 || \
	  { echo "mbist-faults-case: exit $$status on the bad case, expected 1"; exit 1; }
	@diff $(MBIST_FAULTS_CASE)/runs/misses.txt tests/cases/mbist_no_element.fails
	@echo "mbist-faults-case: the bad case fails as listed"
