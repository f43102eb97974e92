MODEL_BUILD := build/model
MODEL_SOURCE := model/murphi
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_THREADS := 4

# generate one run: $(1) run name, $(2) model, $(3) constant settings, $(4) threads
# every setting must match a constant line, or a renamed constant would pass unseen
define model_generate
	cp $(MODEL_SOURCE)/$(2).m $(MODEL_BUILD)/$(1).m
	$(foreach s,$(3),sed -i 's/^  $(word 1,$(subst =, ,$(s))) : .*;/  $(word 1,$(subst =, ,$(s))) : $(word 2,$(subst =, ,$(s)));/' $(MODEL_BUILD)/$(1).m && grep -q '^  $(word 1,$(subst =, ,$(s))) : $(word 2,$(subst =, ,$(s)));' $(MODEL_BUILD)/$(1).m &&) true || { echo "$(1): constant setting not found in $(2).m"; exit 1; }
	$(RUMUR) --quiet --threads $(4) --deadlock-detection off -o $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# a run that must pass
define model_pass
	$(call model_generate,$(1),$(2),$(3),$(MODEL_THREADS))
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { tail -40 $(MODEL_BUILD)/$(1).log; echo "$(1): FAIL"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log || { echo "$(1): FAIL, no verdict in the log"; exit 1; }
	echo "$(1): pass, $$(grep -h 'states,' $(MODEL_BUILD)/$(1).log)"
endef

# a run that must end in the named counterexample; one thread gives the shortest trace
define model_fail
	$(call model_generate,$(1),$(2),$(3),1)
	if $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; then echo "$(1): FAIL, counterexample $(5) expected"; exit 1; fi
	grep -qF '$(4)' $(MODEL_BUILD)/$(1).log || { tail -20 $(MODEL_BUILD)/$(1).log; echo "$(1): FAIL, stopped without $(5)"; exit 1; }
	echo "$(1): failed as expected with $(5)"
endef

.PHONY: model model-tools

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: C compiler $(MODEL_CC) not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

model: model-tools
	@$(call model_pass,credit_messages,credit_messages,)
	@$(call model_fail,credit_messages_frozen,credit_messages,LATE_RULE=false,"credit deadlock" failed,cex_frozen_last_credit)
	@$(call model_fail,credit_messages_post_unchecked,credit_messages,POST_CHECK=false,"all work completes" violated,cex_post_unchecked)
	@$(call model_fail,credit_messages_client_last_credit,credit_messages,CLIENT_LATE_RULE=false,"credit deadlock" failed,cex_client_last_credit)
	@$(call model_fail,credit_messages_low_request,credit_messages,CLIENT_REQUEST_MIN=1 GRANT_FLOOR=false,"all work completes" violated,cex_low_request)
	@$(call model_fail,credit_messages_low_request_floor,credit_messages,CLIENT_REQUEST_MIN=1,"all work completes" violated,cex_low_request_floor)
	@$(call model_pass,credit_pipeline,credit_pipeline,)
	@$(call model_pass,credit_pipeline_one_bank,credit_pipeline,BANKS=1)
	@$(call model_fail,credit_pipeline_no_forward,credit_pipeline,FORWARD_DEPTH=0,posted count differs from the reference,cex_no_forward)
	@$(call model_fail,credit_pipeline_short_forward,credit_pipeline,FORWARD_DEPTH=1,credit count differs from the reference,cex_stale_forward)
	@$(call model_fail,credit_pipeline_no_spacing,credit_pipeline,BANK_SPACING=false,posted count differs from the reference,cex_back_to_back)
	@$(call model_fail,credit_pipeline_no_writeback_stall,credit_pipeline,WRITEBACK_STALL=false,credit count differs from the reference,cex_read_behind_buffer)
	@$(call model_fail,credit_pipeline_no_reread,credit_pipeline,REREAD=false,release flag differs from the reference,cex_release_append)
