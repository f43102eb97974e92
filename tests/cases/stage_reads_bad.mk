# a stage whose scripts read settings in ways that its hash cannot follow, a script under a folder
# that no setting maps, a missing script, a recipe that calls a make function of its own, and a
# recipe name defined twice
define bad_recipe
	STAGE_DIR=$(@D) tclsh tests/cases/stage_reads_bad.tcl > $(@D)/bad.log
	$(PYTHON) tests/cases/stage_reads_bad.py
	tclsh $(HOOK_DIR)/hook.tcl
	$(PYTHON) tests/cases/no_such_script.py --tcl $(@D)/written.tcl
	$(call run_hook,$(@D))
endef

define bad_recipe
	$(PYTHON) tests/cases/stage_reads_bad.py
endef
