# FOUR-STATE RESET CHECK AT POWER-UP
# The resets overlap as at a power-up, each at its minimum length, rst_n falling
# first or ring_rst_n falling first. The RTL runs in the landing check, the routed
# netlists of the top and the metal revision with the own checks.
XCHECK_ORDERS := core_first ring_first

# xcheck_orders(name, netlists, stamp, options)
define xcheck_orders
$(BUILD)/xcheck_orders/$(1)/pass: $(3) $(call content,tests/xcheck/forestay_fec_xcheck_tb.sv tools/xcheck.mk)
	mkdir -p $(BUILD)/xcheck_orders/$(1)
	rm -f $$@
	for order in $(XCHECK_ORDERS); do \
	  $(POPPY) sim --timescale 1ns/1ps $(4) $(2) --top forestay_fec_xcheck_tb --seed 1 --threads $(THREADS) \
	    +power_up=$$$$order > $(BUILD)/xcheck_orders/$(1)/$$$$order.log 2>&1 \
	    || { tail -20 $(BUILD)/xcheck_orders/$(1)/$$$$order.log; exit 1; }; \
	  grep -h 'XCHECK PASS' $(BUILD)/xcheck_orders/$(1)/$$$$order.log || exit 1; \
	done
	touch $$@
endef

$(eval $(call xcheck_orders,rtl,$(XCHECK_FILES),$(call content,$(XCHECK_FILES)),))
$(eval $(call xcheck_orders,final,$(XCHECK_NETLISTS),$(BUILD)/forestay_fec/scan_final/pass,-nospecify))
$(eval $(call xcheck_orders,a1,$(A1_XCHECK_NETLISTS),$(A1_SCAN)/pass,-nospecify))

xcheck-orders: $(BUILD)/xcheck_orders/rtl/pass
xcheck-final-orders: $(BUILD)/xcheck_orders/final/pass
xcheck-a1-orders: $(BUILD)/xcheck_orders/a1/pass
.PHONY: xcheck-orders xcheck-final-orders xcheck-a1-orders
