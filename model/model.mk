# Protocol models

MODEL_BUILD_DIR := build/model

# Check the message model, then the lookup pipeline model
.PHONY: model
model:
	bash model/run_model.sh ibecc_messages stuck $(MODEL_BUILD_DIR)
	bash model/run_model.sh ibecc_lookup stuttering $(MODEL_BUILD_DIR)
