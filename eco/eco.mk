NORTH_DIR := build/forestay_fec_north
NORTH_SCRIPTS := eco/north.tcl eco/settings.tcl eco/reports.tcl eco/forestay_fec_north.func.sdc \
  flow/constraints/forestay_fec.shared.sdc flow/forestay_fec/settings.tcl flow/common/kit.tcl flow/common/hold.tcl \
  flow/common/markers.tcl flow/common/openrcx_hold.tcl flow/common/openrcx.tcl $(REPORTS)
ECO_LIMIT := 800

.PHONY: forestay_fec_north-route forestay_fec_north-final forestay_fec_north-modes eco-count eco-count-fails

# NORTH REVISION
# The late change is a scripted stage on the base's routed top: the pins move to
# the north edge, the ports' buffers and repeaters are placed, and the changed nets
# are routed again.
$(NORTH_DIR)/route/forestay_fec_north.odb: $(TOP_DIR)/route/forestay_fec.odb $(call content,$(NORTH_SCRIPTS))
	$(call layout_step,eco/north.tcl)

$(NORTH_DIR)/final/forestay_fec_north.def: $(NORTH_DIR)/route/forestay_fec_north.odb
	@mkdir -p $(dir $@)
	cp $(NORTH_DIR)/route/forestay_fec_north.def $@

$(NORTH_DIR)/final/klayout.lyt: $(call content,$(KLAYOUT_TEMPLATE))
	@mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) --output $@ \
	  --lef-files $(KIT_LEFS) $(TOP_MACRO_LEFS) --reference-dir $(dir $@)

# The DEF keeps the top's design name, and so does the GDS's top cell.
$(NORTH_DIR)/final/forestay_fec_north.gds: $(NORTH_DIR)/final/forestay_fec_north.def $(NORTH_DIR)/final/klayout.lyt \
  $(PARTITION_DIR)/final/window_proc.gds
	GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz -rd design_name=forestay_fec -rd in_def=$(NORTH_DIR)/final/forestay_fec_north.def \
	  -rd in_files="$(KIT_GDS) $(PARTITION_DIR)/final/window_proc.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(NORTH_DIR)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(dir $@)gds.log 2>&1 || (tail -n 30 $(dir $@)gds.log; false)
	$(KLAYOUT_PYTHON) flow/common/stream_stable.py $@ >> $(dir $@)gds.log

forestay_fec_north-route: $(NORTH_DIR)/route/forestay_fec_north.odb
forestay_fec_north-final: $(NORTH_DIR)/final/forestay_fec_north.def $(NORTH_DIR)/final/forestay_fec_north.gds

# PORT TIMING BY MODE
# Both modes of the revision on extracted wires, and the base under the revision's
# budgets for comparison, each in a session of its own.
north_timing = DB=$(1) SDC=$(2) PARASITICS=extracted REPORT_DIR=$(3) $(PNR_RUN) eco/timing.tcl \
  > $(3)/$(notdir $(basename $(2))).log 2>&1 || { tail -20 $(3)/$(notdir $(basename $(2))).log; false; }

forestay_fec_north-modes: $(NORTH_DIR)/route/forestay_fec_north.odb $(call content,eco/timing.tcl)
	mkdir -p $(NORTH_DIR)/modes/base $(NORTH_DIR)/modes/route
	$(call north_timing,$(TOP_DIR)/route/forestay_fec.odb,eco/forestay_fec_north.func.sdc,$(NORTH_DIR)/modes/base)
	$(call north_timing,$(NORTH_DIR)/route/forestay_fec_north.odb,eco/forestay_fec_north.func.sdc,$(NORTH_DIR)/modes/route)
	$(call north_timing,$(NORTH_DIR)/route/forestay_fec_north.odb,eco/forestay_fec_north.shift.sdc,$(NORTH_DIR)/modes/route)
	tail -n +1 $(NORTH_DIR)/modes/*/summary_*.rpt

# ECO COUNT
# Instances added, resized or moved against the base's routed DEF, at most
# ECO_LIMIT, with the supply wiring and the fixed instances unchanged.
eco-count: $(NORTH_DIR)/final/forestay_fec_north.def eco/eco_count.py
	@mkdir -p $(NORTH_DIR)/eco
	$(PYTHON) eco/eco_count.py $(TOP_DIR)/route/forestay_fec.def $< --csv $(NORTH_DIR)/eco/instances.csv --limit $(ECO_LIMIT)

# The count must fail on a copy of the revision with a thousand more cells moved.
eco-count-fails: $(NORTH_DIR)/final/forestay_fec_north.def eco/eco_count.py
	@mkdir -p $(NORTH_DIR)/eco
	$(PYTHON) eco/eco_count.py $< $(NORTH_DIR)/eco/spoiled.def --spoil 1000
	! $(PYTHON) eco/eco_count.py $(TOP_DIR)/route/forestay_fec.def $(NORTH_DIR)/eco/spoiled.def \
	  --csv $(NORTH_DIR)/eco/spoiled.csv --limit $(ECO_LIMIT) > $(NORTH_DIR)/eco/spoiled.log
	cat $(NORTH_DIR)/eco/spoiled.log
	grep -F 'FAIL: ' $(NORTH_DIR)/eco/spoiled.log
