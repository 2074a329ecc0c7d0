# The revision's patch, mapped onto the gate types of the spare groups alone.
$(BUILD)/forestay_fec_a1/patch/patch.v: $(BUILD)/forestay_fec_a1/patch/patch.sv $(call content,tools/patch.tcl)
	$(GATESYN) tools/patch.tcl -top a1_patch -libs '$(A1_GATE_LIBS)' -cells '$(A1_SPARE_GATES)' -rtl $< -out $@ \
	  > $(dir $@)map.log 2>&1 || { tail -20 $(dir $@)map.log; false; }
	grep -h 'FLOW-040\|PROOF-001' $(dir $@)map.log

# SCAN SHIFT AND FOUR-STATE CHECK OF THE METAL REVISION
# As for the top, on the revision's routed DEF, with the partition's netlist
# and chains from the final stage.
A1_SCAN := $(BUILD)/forestay_fec_a1/scan_final
$(A1_SCAN)/pass: $(BUILD)/forestay_fec_a1/final/forestay_fec_a1.def $(call content,$(SCAN_SOURCES) $(SCAN_MODELS_forestay_fec)) \
  $(BUILD)/window_proc/scan_final/pass
	mkdir -p $(A1_SCAN)
	rm -f $@
	DEF=$< NETLIST=$(A1_SCAN)/forestay_fec.v MACRO_LEFS="$(SCAN_LEFS_forestay_fec)" \
	  openroad -threads $(THREADS) -exit -no_init tests/scan/write_netlist.tcl > $(A1_SCAN)/netlist.log 2>&1 \
	  || { tail -20 $(A1_SCAN)/netlist.log; false; }
	$(PYTHON) tests/scan/cell_models.py $(A1_SCAN)/cells.v
	$(PYTHON) tests/scan/scan_chains.py $(A1_SCAN)/forestay_fec.v --top forestay_fec \
	  --partition window_proc=$(BUILD)/window_proc/scan_final/window_proc_chains.json \
	  --json $(A1_SCAN)/forestay_fec_chains.json --include $(A1_SCAN)/scan_chains.svh
	$(POPPY) sim --timescale 1ns/1ps -nospecify +incdir+$(A1_SCAN) $(A1_SCAN)/cells.v $(SCAN_MODELS_forestay_fec) \
	  $(BUILD)/window_proc/scan_final/window_proc.v $(A1_SCAN)/forestay_fec.v tests/scan/scan_shift_tb.sv \
	  --top scan_shift_tb --seed 1 --threads $(THREADS) > $(A1_SCAN)/shift.log 2>&1 \
	  || { tail -20 $(A1_SCAN)/shift.log; false; }
	grep -h 'SCAN PASS' $(A1_SCAN)/shift.log
	touch $@

A1_XCHECK_NETLISTS = $(A1_SCAN)/cells.v $(SCAN_MODELS_forestay_fec) $(BUILD)/window_proc/scan_final/window_proc.v \
  $(A1_SCAN)/forestay_fec.v tests/xcheck/forestay_fec_xcheck_tb.sv

$(BUILD)/xcheck_a1/pass: $(A1_SCAN)/pass $(call content,tests/xcheck/forestay_fec_xcheck_tb.sv)
	mkdir -p $(BUILD)/xcheck_a1
	rm -f $@
	$(POPPY) sim --timescale 1ns/1ps -nospecify $(A1_XCHECK_NETLISTS) --top forestay_fec_xcheck_tb --seed 1 \
	  --threads $(THREADS) > $(BUILD)/xcheck_a1/xcheck.log 2>&1 || { tail -20 $(BUILD)/xcheck_a1/xcheck.log; false; }
	grep -h 'XCHECK PASS' $(BUILD)/xcheck_a1/xcheck.log
	touch $@

scan-shift-forestay_fec_a1: $(A1_SCAN)/pass
xcheck-a1: $(BUILD)/xcheck_a1/pass
.PHONY: scan-shift-forestay_fec_a1 xcheck-a1
