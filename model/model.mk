# Reference model, vector generator and model self-check

MODEL_CC := gcc
MODEL_CFLAGS := -O2 -ffp-contract=off -std=c11 -Wall -Wextra
MODEL_BUILD := build/model
MODEL_CASES := tests/cases
MODEL_PYTHON ?= python3
MODEL_HEADERS := model/fp32.h model/itu_model.h
MODEL_SOURCES := model/fp32.c model/itu_model.c

.PHONY: model model-check

model: $(MODEL_BUILD)/gen_vectors
	mkdir -p $(MODEL_CASES)
	$(MODEL_BUILD)/gen_vectors $(MODEL_CASES)

model-check: $(MODEL_BUILD)/model_check model
	$(MODEL_BUILD)/model_check
	$(MODEL_PYTHON) model/check_vectors.py $(MODEL_CASES)

$(MODEL_BUILD)/gen_vectors: model/gen_vectors.c $(MODEL_SOURCES) $(MODEL_HEADERS)
	mkdir -p $(MODEL_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -Imodel -o $@ model/gen_vectors.c $(MODEL_SOURCES) -lm

$(MODEL_BUILD)/model_check: model/model_check.c $(MODEL_SOURCES) $(MODEL_HEADERS)
	mkdir -p $(MODEL_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -Imodel -o $@ model/model_check.c $(MODEL_SOURCES) -lm
