A1_DIR := build/forestay_fec_a1
A1_PATCH := $(A1_DIR)/patch
A1_SCRIPTS := eco/a1.tcl eco/settings.tcl flow/forestay_fec/settings.tcl flow/common/kit.tcl flow/common/scan.tcl
# The gate types of a spare group, which alone the patch may use.
A1_SPARE_GATES := NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
A1_READ_LIBS = $(SYNTH_LIBS) $(call macro_libs,forestay_fec)
A1_GATE_LIBS = $(call kit_libs,LVT)

.PHONY: forestay_fec_a1-patch forestay_fec_a1-final a1-wiring-fails

# FIRST METAL REVISION
# The patch is what the revision's synthesized RTL has that the base's has
# not: the registers that are new or whose next state differs, each as a
# function of registers and ports that both netlists hold. Synthesis maps it
# onto the spare groups' gate types, and the layout stage puts it on the
# spares of the late change's routed top.
$(A1_PATCH)/patch.sv $(A1_PATCH)/patch.json &: $(TOP_DIR)/synth/forestay_fec.v $(A1_SYNTH)/forestay_fec.v \
  $(call content,eco/a1_patch.py)
	@mkdir -p $(A1_PATCH)
	$(PYTHON) eco/a1_patch.py derive --base $(TOP_DIR)/synth/forestay_fec.v --new $(A1_SYNTH)/forestay_fec.v \
	  --lib $(A1_READ_LIBS) --module $(A1_PATCH)/patch.sv --json $(A1_PATCH)/patch.json | tee $(A1_PATCH)/derive.log

$(A1_PATCH)/patch_cells.tcl: $(A1_PATCH)/patch.v $(A1_PATCH)/patch.json
	$(PYTHON) eco/a1_patch.py cells --json $(A1_PATCH)/patch.json --mapped $(A1_PATCH)/patch.v \
	  --lib $(A1_GATE_LIBS) --tcl $@

# ROUNDS
# A round places and routes the patch with every other net held, splices the
# changed nets into the tapeout DEF and checks the result with the router's
# rule check. A spare whose pins the held wiring shuts in, or whose net breaks
# a rule against another net of the patch, is left out of the next round: the
# router's own pass saw no fault where two adjacent spare outputs broke M2's
# end-of-line rules once spliced.
A1_NAMED := eco/forestay_fec_a1.func.sdc eco/forestay_fec_a1.shift.sdc signoff/forestay_fec_a1.toml
$(A1_DIR)/final/forestay_fec_a1.def: $(NORTH_DIR)/final/forestay_fec_north.def $(A1_PATCH)/patch_cells.tcl \
  $(call content,$(A1_SCRIPTS) $(A1_NAMED) eco/a1_splice.py eco/a1_drc.tcl)
	@mkdir -p $(dir $@) $(A1_DIR)/scratch $(A1_DIR)/eco
	rm -f $(A1_DIR)/eco/blocked_spares.txt
	for round in 1 2 3 4 5 6 7 8; do \
	  log=$(A1_DIR)/scratch/a1_$$round.log; \
	  if ! $(PNR_RUN) eco/a1.tcl > $$log 2>&1; then \
	    grep -q 'left out of the next round' $$log || { tail -n 30 $$log; exit 1; }; \
	    sed -n 's/.*No access point for \([^/ ]*\)\/.*/\1/p' $$log | grep . >> $(A1_DIR)/eco/blocked_spares.txt \
	      || { echo "FAIL: no spare named in $$log"; exit 1; }; \
	  else \
	    $(PYTHON) eco/a1_splice.py splice $(NORTH_DIR)/final/forestay_fec_north.def $(A1_DIR)/scratch/forestay_fec_a1.def \
	      $(A1_DIR)/eco/changed_nets.txt $@ || exit 1; \
	    DEF=$@ REPORT=$(A1_DIR)/scratch/drc_$$round.rpt $(PNR_RUN) eco/a1_drc.tcl > $(A1_DIR)/scratch/drc_$$round.log 2>&1 \
	      || { tail -n 30 $(A1_DIR)/scratch/drc_$$round.log; exit 1; }; \
	    grep -q 'check_drc: 0 violations' $(A1_DIR)/scratch/drc_$$round.log && { cp $$log $(A1_DIR)/scratch/a1.log; break; }; \
	    sed -n 's/.*srcs:.* net:a1_\(spare_g[0-9]*_[a-z0-9]*_[0-9]*\).*/\1/p' $(A1_DIR)/scratch/drc_$$round.rpt | sort -u | tail -n 1 \
	      | grep . >> $(A1_DIR)/eco/blocked_spares.txt \
	      || { echo "FAIL: rule faults outside the patch in $(A1_DIR)/scratch/drc_$$round.rpt"; rm -f $@; exit 1; }; \
	    rm -f $@; \
	  fi; \
	  [ $$round -lt 8 ] || { echo "FAIL: eight rounds left spares out"; exit 1; }; \
	done
	for register in 'held_status[44]' 'ring_status[44]'; do \
	  flop=$$(awk -v r="$$register" 'index($$1, r) {print $$2}' $(A1_DIR)/eco/picks.txt); \
	  [ -n "$$flop" ] || { echo "FAIL: no spare flop holds $$register"; rm -f $@; exit 1; }; \
	  for file in $(A1_NAMED); do \
	    grep -qw "$$flop" $$file || { echo "FAIL: $$file does not name $$flop, which holds $$register"; rm -f $@; exit 1; }; \
	  done; \
	done
	$(PYTHON) eco/a1_splice.py compare $(NORTH_DIR)/final/forestay_fec_north.def $@ $(A1_DIR)/eco/wiring.rpt

$(A1_DIR)/final/klayout.lyt: $(call content,$(KLAYOUT_TEMPLATE))
	@mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) --output $@ \
	  --lef-files $(KIT_LEFS) $(TOP_MACRO_LEFS) --reference-dir $(dir $@)

$(A1_DIR)/final/forestay_fec_a1.gds: $(A1_DIR)/final/forestay_fec_a1.def $(A1_DIR)/final/klayout.lyt \
  $(PARTITION_DIR)/final/window_proc.gds
	GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz -rd design_name=forestay_fec -rd in_def=$(A1_DIR)/final/forestay_fec_a1.def \
	  -rd in_files="$(KIT_GDS) $(PARTITION_DIR)/final/window_proc.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(A1_DIR)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(dir $@)gds.log 2>&1 || (tail -n 30 $(dir $@)gds.log; false)
	$(KLAYOUT_PYTHON) flow/common/stream_stable.py $@ >> $(dir $@)gds.log

$(A1_DIR)/route/forestay_fec_a1.odb: $(A1_DIR)/final/forestay_fec_a1.def $(call content,eco/a1_db.tcl)
	$(PNR_RUN) eco/a1_db.tcl > $(A1_DIR)/final/db.log 2>&1 || { tail -20 $(A1_DIR)/final/db.log; false; }

# The wiring comparison must fail on a copy of the revision whose first clock
# net has one wire moved.
a1-wiring-fails: $(A1_DIR)/final/forestay_fec_a1.def $(call content,eco/a1_splice.py)
	$(PYTHON) eco/a1_splice.py spoil $< $(A1_DIR)/eco/spoiled.def
	! $(PYTHON) eco/a1_splice.py compare $(NORTH_DIR)/final/forestay_fec_north.def $(A1_DIR)/eco/spoiled.def \
	  $(A1_DIR)/eco/spoiled.rpt > $(A1_DIR)/eco/spoiled.log
	grep -E '^FAIL: clock net .* differs from the tapeout database' $(A1_DIR)/eco/spoiled.log
	rm -f $(A1_DIR)/eco/spoiled.def

forestay_fec_a1-patch: $(A1_PATCH)/patch_cells.tcl
forestay_fec_a1-final: $(A1_DIR)/final/forestay_fec_a1.def $(A1_DIR)/final/forestay_fec_a1.gds $(A1_DIR)/route/forestay_fec_a1.odb
