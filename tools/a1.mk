# The revision's patch, mapped onto the gate types of the spare groups alone.
$(BUILD)/forestay_fec_a1/patch/patch.v: $(BUILD)/forestay_fec_a1/patch/patch.sv $(call content,tools/patch.tcl)
	$(GATESYN) tools/patch.tcl -top a1_patch -libs '$(A1_GATE_LIBS)' -cells '$(A1_SPARE_GATES)' -rtl $< -out $@ \
	  > $(dir $@)map.log 2>&1 || { tail -20 $(dir $@)map.log; false; }
	grep -h 'FLOW-040\|PROOF-001' $(dir $@)map.log
