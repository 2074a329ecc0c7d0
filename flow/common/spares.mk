BUILD ?= build
PYTHON ?= python3

SPARE_KIT = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SPARE_TECH_LEF = $(SPARE_KIT)/lef/asap7_tech_1x_201209.lef
SPARE_LEFS = $(or $(KIT_LEFS),$(SPARE_TECH_LEF) $(foreach vt,R L SL,$(SPARE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef))
SPARE_MACROS_window_proc = $(SPARE_KIT)/lef/fakeregfile_64x64.lef $(SPARE_KIT)/lef/fakeram7_64x256.lef
SPARE_MACROS_top = $(SPARE_KIT)/lef/fakeregfile_128x64.lef $(SPARE_KIT)/lef/fakeregfile_64x64.lef \
  $(BUILD)/window_proc/views/window_proc.lef
SPARE_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(SPARE_KIT)/lib/NLDM/asap7sc7p5t_, \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz AO_$(vt)_TT_nldm_211120.lib.gz \
  OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))
SPARE_CHECK = $(PYTHON) flow/common/spare_check.py

.PHONY: spare-check spare-check-fails spare-check-window_proc spare-check-forestay_fec \
  spare-check-forestay_fec_north spare-check-forestay_fec_a1

# LEVELS
# The routed DEFs are written with their databases, which the layout rules make.
$(BUILD)/window_proc/route/window_proc.def: $(BUILD)/window_proc/route/window_proc.odb
$(BUILD)/forestay_fec/route/forestay_fec.def: $(BUILD)/forestay_fec/route/forestay_fec.odb

# $(1) level, $(2) DEF, $(3) macro LEFs, $(4) further inputs and options
define spare_level
spare-check-$(1): $(2) flow/common/spare_check.py $(3) $(filter-out --%,$(4))
	@mkdir -p $(BUILD)/$(1)/spares
	$$(SPARE_CHECK) $(2) --lef $$(SPARE_LEFS) $(3) $(4) --lib $$(SPARE_LIBS) \
	  --report $(BUILD)/$(1)/spares/report.rpt --csv $(BUILD)/$(1)/spares/pins.csv
endef
$(eval $(call spare_level,window_proc,$(BUILD)/window_proc/route/window_proc.def,$(SPARE_MACROS_window_proc)))
$(eval $(call spare_level,forestay_fec,$(BUILD)/forestay_fec/route/forestay_fec.def,$(SPARE_MACROS_top)))
$(eval $(call spare_level,forestay_fec_north,$(BUILD)/forestay_fec_north/final/forestay_fec_north.def,$(SPARE_MACROS_top)))
$(eval $(call spare_level,forestay_fec_a1,$(BUILD)/forestay_fec_a1/final/forestay_fec_a1.def,$(SPARE_MACROS_top),\
  --used $(BUILD)/forestay_fec_a1/eco/used_spares.txt))

spare-check: spare-check-window_proc spare-check-forestay_fec spare-check-forestay_fec_north spare-check-forestay_fec_a1

# FAILING INPUTS
# Each spoiled copy of the routed partition must fail with its own message.
# The copies are as large as the DEF, so each is removed once it has failed.
SPARE_BAD := $(BUILD)/window_proc/spares/bad
SPARE_ROUTED := $(BUILD)/window_proc/route/window_proc.def
spare_expect_untie := ^FAIL: spare_g[0-9]+_[a-z0-9_]+ [A-Z0-9]+ is not tied: no net
spare_expect_drop := ^FAIL: group [0-9]+ has 0 XOR2, needs 1
spare_expect_far := ^FAIL: [0-9]+ cells beyond 50 um of every spare group
spare_expect_load := ^FAIL: spare_g[0-9]+_[a-z0-9_]+ Y is not open: net .* has [0-9]+ other pins
spare_expect_clock := ^FAIL: spare_g[0-9]+_dff_?[0-9]+ CLK is not on a driven clock net: no net
spare_expect_strip := ^FAIL: no spare cell in
spare_expect_garble := ^FAIL: cannot check: .* cannot read in NETS
spare_expect_cut := ^FAIL: cannot check: .*: NETS has no END

define spare_fault
	$(PYTHON) flow/common/spare_spoil.py $(SPARE_ROUTED) $(SPARE_BAD)/$(1).def --fault $(1) > $(SPARE_BAD)/$(1).txt
	! $(SPARE_CHECK) $(SPARE_BAD)/$(1).def --lef $(SPARE_LEFS) $(SPARE_MACROS_window_proc) >> $(SPARE_BAD)/$(1).txt
	grep -E '$(spare_expect_$(1))' $(SPARE_BAD)/$(1).txt
	tail -n 1 $(SPARE_BAD)/$(1).txt | grep -qx 'spare check: FAIL'
	rm -f $(SPARE_BAD)/$(1).def

endef

spare-check-fails: $(SPARE_ROUTED) flow/common/spare_check.py flow/common/spare_spoil.py
	rm -rf $(SPARE_BAD)
	mkdir -p $(SPARE_BAD)
	$(foreach fault,untie drop far load clock strip garble cut,$(call spare_fault,$(fault)))
	printf 'spare_g999_nand2_9\n' > $(SPARE_BAD)/used.list
	! $(SPARE_CHECK) $(SPARE_ROUTED) --lef $(SPARE_LEFS) $(SPARE_MACROS_window_proc) --used $(SPARE_BAD)/used.list \
	  > $(SPARE_BAD)/used.txt
	grep -E '^FAIL: spare_g999_nand2_9 in .* is not a spare in' $(SPARE_BAD)/used.txt
	! $(SPARE_CHECK) $(SPARE_ROUTED) --lef $(SPARE_TECH_LEF) > $(SPARE_BAD)/lef.txt
	grep -E '^FAIL: cannot check: no LEF macro with a size for' $(SPARE_BAD)/lef.txt
	@echo "spare-check-fails: the check failed on every spoiled input"
