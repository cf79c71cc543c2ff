#-------------------------------------------------------------------------------
# model.mk    Murphi model checks for make model
#-------------------------------------------------------------------------------

MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model

# Four verifier threads, and five minutes a run before a model must be cut down
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300

.PHONY: model
model:
	MODEL_THREADS=$(MODEL_THREADS) MODEL_LIMIT=$(MODEL_LIMIT) \
	  sh $(MODEL_DIR)/run_models.sh $(MODEL_BUILD)
