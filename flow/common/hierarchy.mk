BUILD ?= build
FLAT_DIR ?= $(BUILD)/flat
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
FLAT_REPORTS := $(addprefix $(FLAT_DIR)/,$(addsuffix /summary.rpt,$(FLAT_SESSIONS)))
FLAT_LIMITS := --skew-limit 100 --bank-limit 10 --lag-limit 0

.PHONY: flat-timing flat-timing-north flat-timing-fails utilization utilization-window_proc utilization-forestay_fec

# EXTRACTION
# Each level's routed database gives its netlist and SPEF. The netlist is
# written last, so it stands for both.
FLAT_DB_window_proc ?= $(BUILD)/window_proc/route/window_proc.odb
FLAT_DB_forestay_fec ?= $(BUILD)/forestay_fec/route/forestay_fec.odb
FLAT_SDC_PREFIX ?= flow/constraints/forestay_fec
define flat_level
$(FLAT_DIR)/$(1).v: $(FLAT_DB_$(1)) $(call content,flow/common/flat_extract.tcl flow/common/kit.tcl)
	@mkdir -p $(FLAT_DIR)
	DB=$(FLAT_DB_$(1)) SPEF=$(FLAT_DIR)/$(1).spef NETLIST=$$@ $(PNR_RUN) flow/common/flat_extract.tcl \
	  > $(FLAT_DIR)/extract_$(1).log 2>&1 || { tail -n 30 $(FLAT_DIR)/extract_$(1).log; false; }
endef
$(foreach level,window_proc forestay_fec,$(eval $(call flat_level,$(level))))

# FLAT TIMING
# One session a mode and corner, in a folder such as func_ss.
$(FLAT_DIR)/%/summary.rpt: $(FLAT_DIR)/window_proc.v $(FLAT_DIR)/forestay_fec.v $(call content,flow/common/flat_timing.tcl \
  flow/common/kit.tcl flow/window_proc/settings.tcl flow/forestay_fec/settings.tcl $(wildcard $(FLAT_SDC_PREFIX).*.sdc))
	@mkdir -p $(dir $@)
	FLAT_DIR=$(FLAT_DIR) FLAT_SDC_PREFIX=$(FLAT_SDC_PREFIX) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR_RUN) flow/common/flat_timing.tcl > $(dir $@)flat_timing.log 2>&1 || { tail -n 30 $(dir $@)flat_timing.log; false; }

# The sessions and extractions run one after another, because each takes
# the whole thread allowance.
.NOTPARALLEL: flat-timing flat-timing-fails $(FLAT_REPORTS)

flat-timing: $(FLAT_REPORTS) flow/common/flat_summary.py
	$(PYTHON) flow/common/flat_summary.py $(FLAT_DIR) $(FLAT_LIMITS) > $(FLAT_DIR)/summary.txt \
	  || { cat $(FLAT_DIR)/summary.txt; false; }
	cat $(FLAT_DIR)/summary.txt

# The summary must fail on copies of the reports that hold a negative hold
# slack, a macro clock pin after its registers, a line it cannot read and a
# missing session, and on a skew limit below the measured skew.
flat-timing-fails: $(FLAT_REPORTS) flow/common/flat_summary.py
	rm -rf $(FLAT_DIR)/bad
	for session in $(FLAT_SESSIONS); do mkdir -p $(FLAT_DIR)/bad/$$session; \
	  cp $(FLAT_DIR)/$$session/summary.rpt $(FLAT_DIR)/bad/$$session/; done
	sed -i -E 's/^(hold +all +)[0-9.]+/\1-5.0/' $(FLAT_DIR)/bad/func_ff/summary.rpt
	sed -i -E 's/^(skew +clk +)[0-9.]+ ps/\1about 50 ps/' $(FLAT_DIR)/bad/shift_ss/summary.rpt
	sed -i -E 's/^(lag_max +u_proc1 +)[-0-9.]+/\15.0/' $(FLAT_DIR)/bad/func_ss/summary.rpt
	rm $(FLAT_DIR)/bad/shift_ff/summary.rpt
	! $(PYTHON) flow/common/flat_summary.py $(FLAT_DIR)/bad $(FLAT_LIMITS) > $(FLAT_DIR)/bad/summary.txt
	grep -F 'FAIL: hold all in func at FF is -5.0 ps, negative' $(FLAT_DIR)/bad/summary.txt
	grep -F 'shift_ss/summary.rpt:' $(FLAT_DIR)/bad/summary.txt | grep -F 'cannot read: skew'
	grep -F 'FAIL: lag_max u_proc1 in func at SS is 5.0 ps, a macro clock pin later than 0.0 ps' $(FLAT_DIR)/bad/summary.txt
	grep -F 'shift_ff/summary.rpt: no report' $(FLAT_DIR)/bad/summary.txt
	! $(PYTHON) flow/common/flat_summary.py $(FLAT_DIR) --skew-limit 1 --bank-limit 10 --lag-limit 0 > $(FLAT_DIR)/bad/skew_limit.txt
	grep -E 'FAIL: skew clk in func at SS is [0-9.]+ ps, over 1.0 ps' $(FLAT_DIR)/bad/skew_limit.txt

# UTILIZATION
# The limits are the levels' global placement densities, which no placed
# standard-cell share can exceed.
HIERARCHY_KIT := $(FLOW_HOME)/platforms/asap7/lef
UTILIZATION_LEFS = $(HIERARCHY_KIT)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(HIERARCHY_KIT)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(HIERARCHY_KIT)/,fakeregfile_64x64.lef fakeregfile_128x64.lef fakeram7_64x256.lef) \
  $(BUILD)/window_proc/views/window_proc.lef
UTILIZATION_MAX_window_proc := 62
UTILIZATION_MAX_forestay_fec := 55
utilization_start = $(if $(wildcard $(BUILD)/$(1)/floorplan/$(1).def),--start $(BUILD)/$(1)/floorplan/$(1).def)

define utilization_level
utilization-$(1): $(BUILD)/$(1)/route/$(1).odb $(BUILD)/window_proc/views/window_proc.lef flow/common/utilization.py
	$(PYTHON) flow/common/utilization.py $(BUILD)/$(1)/route/$(1).def --lef $$(UTILIZATION_LEFS) \
	  --max $(UTILIZATION_MAX_$(1)) $$(call utilization_start,$(1))
endef
$(foreach level,window_proc forestay_fec,$(eval $(call utilization_level,$(level))))

utilization: utilization-window_proc utilization-forestay_fec

# The late change's revision is timed flat the same way, with its own
# constraints, in a folder of its own.
flat-timing-north: $(BUILD)/forestay_fec_north/route/forestay_fec_north.odb
	$(MAKE) flat-timing FLAT_DIR=$(BUILD)/flat_north FLAT_SDC_PREFIX=eco/forestay_fec_north \
	  FLAT_DB_forestay_fec=$(BUILD)/forestay_fec_north/route/forestay_fec_north.odb

# So is the first metal revision, from the database read from its DEF.
flat-timing-a1: $(BUILD)/forestay_fec_a1/route/forestay_fec_a1.odb
	$(MAKE) flat-timing FLAT_DIR=$(BUILD)/flat_a1 FLAT_SDC_PREFIX=eco/forestay_fec_a1 \
	  FLAT_DB_forestay_fec=$(BUILD)/forestay_fec_a1/route/forestay_fec_a1.odb
.PHONY: flat-timing-a1
