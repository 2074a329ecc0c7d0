PYTHON ?= python3
MODEL_ENV := PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1
SIGNOFF ?= signoff

include flow/common/content.mk
include tools/flow.mk
include flow/common/layout.mk
include eco/eco.mk
include eco/a1.mk
include tools/a1.mk
include tools/xcheck.mk
include flow/common/spares.mk
include flow/common/hierarchy.mk
include flow/common/handoff.mk

.PHONY: all model model-check vectors lint bench mutants early landing-checks-fail ci signoff \
  signoff-window_proc signoff-forestay_fec signoff-forestay_fec_north signoff-forestay_fec_a1 own-checks clean

all: model

# MODEL AND VECTORS
model:
	$(MODEL_ENV) $(PYTHON) model/gen_tables.py
	$(MODEL_ENV) $(PYTHON) model/check_table.py
	$(MODEL_ENV) $(PYTHON) model/check_table.py --self-test
	$(MODEL_ENV) $(PYTHON) model/self_test.py
	$(MODEL_ENV) $(PYTHON) model/ber.py

# The tables, the prover and the model's self-tests, and the committed tables must
# equal those that the generator writes.
model-check: model
	git diff --exit-code -- rtl/slot_table_pkg.sv doc/code_tables.rst model/code_data.py

vectors:
	$(MODEL_ENV) $(PYTHON) model/gen_vectors.py

# RTL
RTL_FILES := $(shell jq -r '.files[]' designs/forestay_fec.json)
MODEL_FILES := $(shell jq -r '.bench.files[] | select(startswith("rtl/"))' designs/forestay_fec.json)

lint:
	verilator --lint-only -Wall --top-module forestay_fec $(RTL_FILES) $(MODEL_FILES)

# FUNCTION
bench:
	$(SIGNOFF) run signoff/forestay_fec.toml --only lock,design,bench,coverage --out build/signoff/forestay_fec.bench
	$(SIGNOFF) run signoff/window_proc.toml --only lock,design,bench,coverage --out build/signoff/window_proc.bench
	$(SIGNOFF) run signoff/forestay_fec_a1.toml --only design,bench,coverage --out build/signoff/forestay_fec_a1.bench

mutants:
	$(SIGNOFF) run signoff/forestay_fec.toml --only mutants -j 8 --out build/signoff/forestay_fec.mutants
	$(SIGNOFF) run signoff/window_proc.toml --only mutants -j 8 --out build/signoff/window_proc.mutants

# CONSTRAINTS BEFORE ROUTING
early: $(BUILD)/window_proc/global_place/window_proc.def $(BUILD)/forestay_fec/synth/forestay_fec.v
	$(SIGNOFF) run signoff/window_proc.toml --early $(BUILD)/window_proc/global_place/window_proc.def \
	  --out build/signoff/window_proc.early
	$(SIGNOFF) run signoff/forestay_fec.toml --early $(BUILD)/forestay_fec/synth/forestay_fec.v \
	  --out build/signoff/forestay_fec.early

# Each check that stops the landing flow must fail on a spoiled copy of the placed partition.
landing-checks-fail: $(BUILD)/window_proc/global_place/window_proc.odb flow/common/landing_checks_fail.tcl
	SCRATCH=$(BUILD)/window_proc/landing_fail $(PNR_RUN) flow/common/landing_checks_fail.tcl \
	  > $(BUILD)/window_proc/landing_fail.log 2>&1 || { tail -20 $(BUILD)/window_proc/landing_fail.log; false; }
	grep -F 'every landing check failed on its bad input' $(BUILD)/window_proc/landing_fail.log

# LANDING
# The function at both levels with coverage and mutants, the flow through global
# placement of the partition with its checks, equivalence of that netlist with the RTL,
# the constraints of every level (the top's on its synthesized netlist), the
# partition's floorplan and scan check with its failing input, the four-state reset
# check and the scan shift through the partition's chains. The top's floorplan, feed
# point and scan checks need the routed partition and run with the sign-off.
ci: model-check bench mutants synth-forestay_fec window_proc-global-place landing-checks-fail \
    equiv-window_proc-placed early check-floorplan-window_proc check-floorplan-fails xcheck xcheck-orders xcheck-fails \
    scan-shift-window_proc
	@echo "ci: every landing check passed"

# SIGN-OFF
# Every level is built to GDS and judged whole, the partition first, since the
# top is placed on its views and its sign-off reads the partition's report. The
# own checks follow: flat timing and skew across the hierarchy, utilization,
# SLVT share, and the scan shift and four-state checks on the routed netlists.
# SIGNOFF_ARGS takes --record after a change that moves the recorded figures.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

signoff-window_proc: window_proc-final window_proc-views
	$(SIGNOFF) run signoff/window_proc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-forestay_fec: forestay_fec-final
	$(SIGNOFF) run signoff/forestay_fec.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-forestay_fec_north: forestay_fec_north-final
	$(SIGNOFF) run signoff/forestay_fec_north.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-forestay_fec_a1: forestay_fec_a1-final
	$(SIGNOFF) run signoff/forestay_fec_a1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

own-checks:
	$(MAKE) -k flat-timing flat-timing-north flat-timing-a1 flat-timing-fails utilization vt-share check-floorplan \
	  feeds-check xcheck scan-shift-window_proc scan-shift-forestay_fec scan-shift-forestay_fec_a1 xcheck-final xcheck-a1 \
	  xcheck-final-orders xcheck-a1-orders \
	  eco-count eco-count-fails hold-count hold-count-fails spare-check spare-check-fails a1-wiring-fails route-markers-fails \
	  SCAN_STAGE=final

# Each part runs even when one before it fails, and the target fails at the end
# if any of them did.
signoff:
	@failed=""; \
	for part in signoff-window_proc signoff-forestay_fec signoff-forestay_fec_north signoff-forestay_fec_a1 own-checks; do \
	  $(MAKE) $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part ran and passed"

clean:
	rm -rf build/*

# CONTENT STAMPS
# Every input that the rules above name by content gets its stamp brought up to
# date here, before make compares any dates.
$(call content_refresh)
