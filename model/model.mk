# ============================================================================
# model.mk : Murphi runs of the link and router pipeline models
# ============================================================================

MODEL_DIR   := model
MODEL_BUILD := build/model
MODEL_LIMIT := 300
MODEL_CC    := cc -O2 -mcx16
RUMUR_FLAGS := --threads 2 --set-capacity 1073741824

# ============================================================================
# One run
# ============================================================================
#
# $(1) run name, $(2) model file, $(3) NAME=VALUE constants, $(4) deadlock
# detection, $(5) PASS or the text of the error that the run must report.
# A run with an expected error fails when it finds none or another one.

define model_run
MODEL_RESULTS += $(MODEL_BUILD)/$(1).result

$(MODEL_BUILD)/$(1).result: $(MODEL_DIR)/$(2) $(MODEL_DIR)/model.mk
	mkdir -p $(MODEL_BUILD)
	sed $(foreach s,$(3),-e 's/^\(  $(word 1,$(subst =, ,$(s))) *: *\)[^;]*;/\1$(word 2,$(subst =, ,$(s)));/') $$< > $(MODEL_BUILD)/$(1).m
	$(foreach s,$(3),grep -q '^  $(word 1,$(subst =, ,$(s))) *: *$(word 2,$(subst =, ,$(s)));' $(MODEL_BUILD)/$(1).m && ) true
	rumur $(RUMUR_FLAGS) --deadlock-detection $(4) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	status=0; timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	grep 'states, ' $(MODEL_BUILD)/$(1).log; \
	if [ $$$$status -eq 124 ]; then echo "$(1): time-out after $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ "$(5)" = PASS ]; then \
	  [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log || { echo "$(1): failed"; exit 1; }; \
	else \
	  [ $$$$status -ne 0 ] && grep -A2 'error trace for the error' $(MODEL_BUILD)/$(1).log | grep -q '$(5)' \
	    || { echo "$(1): expected error '$(5)' not reported"; exit 1; }; \
	fi
	echo "$(1): $(5)" > $$@
endef

# ============================================================================
# Link protocol
# ============================================================================

$(eval $(call model_run,link_crossing,link.m,TREE_SET=1,stuck,PASS))
$(eval $(call model_run,link_turn_coupled,link.m,TREE_SET=2 COUPLED_SOURCES=true WORM_FLITS=5,stuck,PASS))
# Every tree pair fits the time limit only with one-entry FIFOs and two-flit worms
$(eval $(call model_run,link_every_tree,link.m,TREE_SET=0 FIFO_DEPTH=1 WORM_FLITS=2,stuck,PASS))

# Shared local output: both must hang
$(eval $(call model_run,link_shared_crossing,link.m,SHARED_LOCAL=true TREE_SET=1,stuck,deadlock))
$(eval $(call model_run,link_shared_turn_coupled,link.m,SHARED_LOCAL=true TREE_SET=2 COUPLED_SOURCES=true WORM_FLITS=5,stuck,deadlock))

# ============================================================================
# Router pipeline
# ============================================================================

# Six entries exceed the time limit with free senders and receivers, so the
# open run has four. The stream runs keep six.
$(eval $(call model_run,pipeline,router_pipeline.m,DEPTH=4,stuttering,PASS))
$(eval $(call model_run,pipeline_stream,router_pipeline.m,STREAM=true,stuttering,PASS))

# Five entries and a one-credit lookahead: both must fail
$(eval $(call model_run,pipeline_stream_five,router_pipeline.m,STREAM=true DEPTH=5,stuttering,idle cycle in a stream))
$(eval $(call model_run,pipeline_one_credit,router_pipeline.m,TWO_CREDITS=false,stuttering,without a credit))

.PHONY: model
model: $(MODEL_RESULTS)
