PYTHON ?= python3
MODEL_ENV := PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1
SIGNOFF ?= signoff

include tools/flow.mk
include flow/common/layout.mk

.PHONY: all model vectors lint bench early ci signoff clean

all: model

# MODEL AND VECTORS
model:
	$(MODEL_ENV) $(PYTHON) model/gen_tables.py
	$(MODEL_ENV) $(PYTHON) model/check_table.py
	$(MODEL_ENV) $(PYTHON) model/check_table.py --self-test
	$(MODEL_ENV) $(PYTHON) model/self_test.py
	$(MODEL_ENV) $(PYTHON) model/ber.py

vectors:
	$(MODEL_ENV) $(PYTHON) model/gen_vectors.py

# RTL
RTL_FILES := $(shell jq -r '.files[]' designs/forestay_fec.json)
MODEL_FILES := $(shell jq -r '.bench.files[] | select(startswith("rtl/"))' designs/forestay_fec.json)

lint:
	verilator --lint-only -Wall --top-module forestay_fec $(RTL_FILES) $(MODEL_FILES)

# FUNCTION
bench:
	$(SIGNOFF) run signoff/forestay_fec.toml --only lock,design,bench --out build/signoff/forestay_fec.bench
	$(SIGNOFF) run signoff/window_proc.toml --only lock,design,bench --out build/signoff/window_proc.bench

# CONSTRAINTS BEFORE ROUTING
early: $(BUILD)/window_proc/global_place/window_proc.def $(BUILD)/forestay_fec/synth/forestay_fec.v
	$(SIGNOFF) run signoff/window_proc.toml --early $(BUILD)/window_proc/global_place/window_proc.def \
	  --out build/signoff/window_proc.early
	$(SIGNOFF) run signoff/forestay_fec.toml --early $(BUILD)/forestay_fec/synth/forestay_fec.v \
	  --out build/signoff/forestay_fec.early

clean:
	rm -rf build/*
