# Protocol models (run outside CI)

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300
MODEL_CHECK = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) \
	MODEL_LIMIT=$(MODEL_LIMIT) sh model/check_model.sh

.PHONY: model model-tools
model-tools:
	@command -v rumur > /dev/null || { echo "model: installing rumur"; \
	    apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur; }

model: model-tools
	@status=0; \
	$(MODEL_CHECK) messages model/l1d_messages.m || status=1; \
	$(MODEL_CHECK) pipeline model/l1d_bank_pipeline.m || status=1; \
	$(MODEL_CHECK) pipeline_parity model/l1d_bank_pipeline.m \
		NUMBERS=1 PARTIAL_STORES=false UPSETS=true PENDING_LIMIT=4 || status=1; \
	MODEL_EXPECT='no tag twice in a set|two ways hit one line|one way holds one line|cached data is the latest|load hit returned' \
	$(MODEL_CHECK) pipeline_e1 model/l1d_bank_pipeline.m \
		READ_UPSETS=true POISONED_WAYS_MATCH=true || status=1; \
	$(MODEL_CHECK) pipeline_read_parity model/l1d_bank_pipeline.m \
		READ_UPSETS=true POISONED_WAYS_MATCH=false || status=1; \
	$(MODEL_CHECK) pipeline_both_parity model/l1d_bank_pipeline.m \
		NUMBERS=1 UPSETS=true READ_UPSETS=true POISONED_WAYS_MATCH=false || status=1; \
	exit $$status
