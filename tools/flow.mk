# TOOLS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy
PYTHON ?= python3
THREADS ?= 4
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
EQCHECK_WALL_S ?= 3600

LEVELS := window_proc forestay_fec

# LIBRARIES
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS ?= LVT SLVT
kit_libs = $(addprefix $(KIT_LIB)/asap7sc7p5t_, \
  AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz OA_$(1)_SS_nldm_211120.lib.gz \
  SEQ_$(1)_SS_nldm_220123.lib SIMPLE_$(1)_SS_nldm_211120.lib.gz)
# RVT supplies only the clock gate that the wrapper instantiates and the port driver of the
# constraints. Left free, it took 92% of the cells and all but 4 ps of the slack, because
# synthesis trades spare time for leakage.
RVT_LIBS := $(addprefix $(KIT_LIB)/asap7sc7p5t_,SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz)
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),$(call kit_libs,$(vt))) $(RVT_LIBS)

MACROS_window_proc := fakeregfile_64x64 fakeram7_64x256
MACROS_forestay_fec := fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256
macro_libs = $(foreach macro,$(MACROS_$(1)),$(KIT_LIB)/$(macro).lib) $(VIEWS_$(1))
# Once the partition has a slow timing view, the top is built against it, and
# synthesized again when the partition's layout makes a new view.
VIEWS_forestay_fec = $(wildcard $(BUILD)/window_proc/views/window_proc_slow.lib)
MACRO_OUTPUTS := fakeregfile_64x64:rdata_out fakeregfile_128x64:rdata_out fakeram7_64x256:rd_out

# Flops without a scan twin and latches are barred, as are the kit's fractional cells, which
# the stock platform bars to ease congestion, and the scan flops, which the layout swaps in
# after the floorplan.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* *_ASAP7_75t_R
SYNTH_ALLOW ?= ICGx1_ASAP7_75t_R

# Port budgets count from the mean clock arrival at the registers, so the estimate takes no
# clock tree at the ports, where it would cost the edge registers 151 ps. The extra 5% of
# derate is room for what placement and routing lose.
SYNTH_FIGURES ?= latency 0 derate 0.05

BLACKBOX_window_proc :=
BLACKBOX_forestay_fec := window_proc

# SOURCES
# The design description gives the file list; before it exists, packages go first. The macro
# models are for simulation only, since synthesis takes the macros from their Liberty.
design_files = $(filter-out rtl/macros/%,$(shell jq -r '.files[]' designs/$(1).json 2>/dev/null))
RTL_PACKAGES := $(wildcard rtl/*_pkg.sv rtl/*/*_pkg.sv)
RTL_window_proc ?= $(or $(call design_files,window_proc), \
  $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/common/*.sv rtl/ring/*.sv rtl/proc/*.sv)))
RTL_forestay_fec ?= $(or $(call design_files,forestay_fec), \
  $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/common/*.sv rtl/ring/*.sv rtl/proc/*.sv rtl/top/*.sv)))

# SYNTHESIS
define synth_level
$(BUILD)/$(1)/synth/$(1).v: $$(call content,$$(RTL_$(1)) $$(wildcard flow/constraints/$(1).*.sdc) tools/synth.tcl tools/flow.mk \
  $(SYNTH_LIBS) $(foreach macro,$(MACROS_$(1)),$(KIT_LIB)/$(macro).lib)) $$(VIEWS_$(1))
	rm -rf $(BUILD)/$(1)/synth
	mkdir -p $(BUILD)/$(1)/synth
	/usr/bin/time -f '%e s wall, %U s user, %M kB peak' -o $(BUILD)/$(1)/synth/time.txt \
	  $(GATESYN) --run-record $(BUILD)/$(1)/synth/run.json tools/synth.tcl \
	  -top $(1) -out $(BUILD)/$(1)/synth -sdc flow/constraints/$(1).func.sdc \
	  -libs '$(SYNTH_LIBS)' -macros '$$(call macro_libs,$(1))' -rtl '$$(RTL_$(1))' \
	  -blackbox '$(BLACKBOX_$(1))' -dont_use '$(SYNTH_DONT_USE)' -threads $(THREADS) \
	  -figures '$(SYNTH_FIGURES)' -allow '$(SYNTH_ALLOW)' > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/synth/synth.log; false; }
	grep -h 'FLOW-040\|PROOF-001' $(BUILD)/$(1)/synth/synth.log
	cat $(BUILD)/$(1)/synth/time.txt

$(BUILD)/$(1)/synth/summary.txt: $(BUILD)/$(1)/synth/$(1).v $(call content,tools/cell_summary.py)
	$(PYTHON) tools/cell_summary.py $(BUILD)/$(1)/synth/cell_usage.txt $(BUILD)/$(1)/synth/$(1).v \
	  $(addprefix --macro ,$(MACRO_OUTPUTS)) $(addprefix --blackbox ,$(BLACKBOX_$(1))) > $$@
	cat $$@

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
counts-$(1): $(BUILD)/$(1)/synth/summary.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# METAL REVISION
# The first metal revision's RTL is the top's with FEC_UNSAT_SEEN defined. Its
# netlist is the reference of the revision's equivalence check and the source of
# its patch, and is built against the same partition view as the top.
A1_SYNTH := $(BUILD)/forestay_fec_a1/synth
$(A1_SYNTH)/forestay_fec.v: $(call content,$(RTL_forestay_fec) $(wildcard flow/constraints/forestay_fec.*.sdc) tools/synth.tcl \
  tools/flow.mk $(SYNTH_LIBS) $(foreach macro,$(MACROS_forestay_fec),$(KIT_LIB)/$(macro).lib)) $(VIEWS_forestay_fec)
	rm -rf $(A1_SYNTH)
	mkdir -p $(A1_SYNTH)
	$(GATESYN) --run-record $(A1_SYNTH)/run.json tools/synth.tcl \
	  -top forestay_fec -out $(A1_SYNTH) -sdc flow/constraints/forestay_fec.func.sdc \
	  -libs '$(SYNTH_LIBS)' -macros '$(call macro_libs,forestay_fec)' -rtl '$(RTL_forestay_fec)' \
	  -blackbox '$(BLACKBOX_forestay_fec)' -dont_use '$(SYNTH_DONT_USE)' -threads $(THREADS) \
	  -figures '$(SYNTH_FIGURES)' -allow '$(SYNTH_ALLOW)' -defines FEC_UNSAT_SEEN > $(A1_SYNTH)/synth.log 2>&1 \
	  || { tail -40 $(A1_SYNTH)/synth.log; false; }
	grep -h 'FLOW-040\|PROOF-001' $(A1_SYNTH)/synth.log

synth-forestay_fec_a1: $(A1_SYNTH)/forestay_fec.v
.PHONY: synth-forestay_fec_a1

# EQUIVALENCE
empty :=
yaml_list = $(subst $(empty) ,$(comma) ,$(strip $(foreach item,$(1),'$(item)')))
comma := ,

# The top's reference holds x, a constant and a read past the end of the output stage's
# 40-entry flag vector, so there any value of the netlist is taken. The partition needs none.
GOLDEN_X_window_proc ?= free
GOLDEN_X_forestay_fec ?= dont_care

# The checker refuses inputs beside its job and paths through links, so it runs in the level's
# real folder with the netlist and reference one folder down.
define equiv_level
$(BUILD)/$(1)/eqcheck/job.yaml: $(BUILD)/$(1)/synth/$(1).v $(call content,tools/flow.mk)
	mkdir -p $(BUILD)/$(1)/eqcheck
	{ echo "input_paths:"; \
	  echo "  - ['synth/reference/$(1).v', 'synth/reference/$(1).v.boxes']"; \
	  echo "  - ['synth/$(1).v', 'synth/reference/$(1).v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(call yaml_list,$(SYNTH_LIBS) $$(call macro_libs,$(1)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(GOLDEN_X_$(1))"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['synth/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: 'eqcheck/report.json'"; \
	} > $$@

$(BUILD)/$(1)/eqcheck/pass: $(BUILD)/$(1)/eqcheck/job.yaml
	rm -f $$@
	cd $$$$(realpath $(BUILD)/$(1)) && /usr/bin/time -f '%e s wall, %M kB peak' -o eqcheck/time.txt \
	  $(EQCHECK) --config eqcheck/job.yaml > eqcheck/eqcheck.log 2>&1 \
	  || { tail -30 eqcheck/eqcheck.log; false; }
	tail -5 $(BUILD)/$(1)/eqcheck/eqcheck.log
	cat $(BUILD)/$(1)/eqcheck/time.txt
	touch $$@

equiv-$(1): $(BUILD)/$(1)/eqcheck/pass
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_level,$(level))))

.PHONY: $(foreach stage,synth counts equiv,$(addprefix $(stage)-,$(LEVELS)))

# LAYOUT
# One layout script a session, with the thread count pinned so that runs repeat.
PNR_RUN ?= $(LAYPNR) -threads $(THREADS) -no_splash -exit

# EQUIVALENCE OF THE PLACED PARTITION
# The last netlist of the landing flow (after scan and global placement) against the RTL.
# Layout repair may use every Vt, so all are read. The scan outputs are taken off both
# sides and scan_en and test_mode held at 0, which is functional mode.
PLACED_VTS := LVT SLVT RVT
PLACED_LIBS := $(foreach vt,$(PLACED_VTS),$(call kit_libs,$(vt))) $(call macro_libs,window_proc)
PLACED_EQ := $(BUILD)/window_proc/eqplaced

$(PLACED_EQ)/in/net.v: $(BUILD)/window_proc/global_place/window_proc.odb \
  $(call content,flow/common/write_netlist.tcl tools/drop_ports.py)
	mkdir -p $(PLACED_EQ)/in
	DB=$(BUILD)/window_proc/global_place/window_proc.odb NETLIST=$(PLACED_EQ)/placed.v $(PNR_RUN) flow/common/write_netlist.tcl > $(PLACED_EQ)/write_netlist.log 2>&1 \
	  || { tail -20 $(PLACED_EQ)/write_netlist.log; false; }
	$(PYTHON) tools/drop_ports.py $(PLACED_EQ)/placed.v $@ window_proc scan_out

$(PLACED_EQ)/in/ref.v: $(call content,$(RTL_window_proc) tools/flow.mk)
	mkdir -p $(PLACED_EQ)/in
	$(GATESYN) ref --top window_proc $(addprefix --lib ,$(PLACED_LIBS)) --remove-port scan_out \
	  --findings $(PLACED_EQ)/ref.findings -o $@ $(RTL_window_proc) > $(PLACED_EQ)/ref.log 2>&1 \
	  || { tail -20 $(PLACED_EQ)/ref.log; false; }

$(PLACED_EQ)/job.yaml: $(PLACED_EQ)/in/net.v $(PLACED_EQ)/in/ref.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'window_proc'"; \
	  echo "verilog_design2_top: 'window_proc'"; \
	  echo "liberty_files: [$(call yaml_list,$(PLACED_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	} > $@

$(PLACED_EQ)/pass: $(PLACED_EQ)/job.yaml
	rm -f $@
	cd $$(realpath $(PLACED_EQ)) && /usr/bin/time -f '%e s wall, %M kB peak' -o time.txt \
	  $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; false; }
	tail -1 $(PLACED_EQ)/eqcheck.log
	cat $(PLACED_EQ)/time.txt
	touch $@

equiv-window_proc-placed: $(PLACED_EQ)/pass
.PHONY: equiv-window_proc-placed

# FOUR-STATE RESET CHECK
# From an all-unknown start, no control output of the top may be unknown after the
# resets at their minimum lengths, nor during one block of traffic.
XCHECK_FILES = $(RTL_forestay_fec) rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv \
  rtl/macros/fakeram7_64x256.sv rtl/macros/ICGx1_ASAP7_75t_R.sv rtl/macros/AO22x1_ASAP7_75t_L.sv \
  rtl/macros/INVx1_ASAP7_75t_L.sv tests/xcheck/forestay_fec_xcheck_tb.sv

$(BUILD)/xcheck/pass: $(call content,$(XCHECK_FILES))
	mkdir -p $(BUILD)/xcheck
	rm -f $@
	$(POPPY) sim --timescale 1ns/1ps $(XCHECK_FILES) --top forestay_fec_xcheck_tb --seed 1 \
	  > $(BUILD)/xcheck/xcheck.log 2>&1 || { tail -20 $(BUILD)/xcheck/xcheck.log; false; }
	grep -h 'XCHECK PASS' $(BUILD)/xcheck/xcheck.log
	touch $@

xcheck: $(BUILD)/xcheck/pass

# The same check must fail when the core reset is left out. A reset shorter than
# the pipeline passes in RTL, whose if statements take an unknown reset as
# inactive; the netlist check below fails on that one.
xcheck-fails: $(XCHECK_FILES)
	mkdir -p $(BUILD)/xcheck
	! $(POPPY) sim --timescale 1ns/1ps $(XCHECK_FILES) --top forestay_fec_xcheck_tb --seed 1 +core_reset=0 \
	  > $(BUILD)/xcheck/no_reset.log 2>&1
	grep -h 'XCHECK FAIL' $(BUILD)/xcheck/no_reset.log

# On the routed netlists of both levels, with the kit's cell models, from an
# all-unknown start; and its failing input.
XCHECK_NETLISTS = $(BUILD)/forestay_fec/scan_final/cells.v $(SCAN_MODELS_forestay_fec) \
  $(BUILD)/window_proc/scan_final/window_proc.v $(BUILD)/forestay_fec/scan_final/forestay_fec.v \
  tests/xcheck/forestay_fec_xcheck_tb.sv

$(BUILD)/xcheck_final/pass: $(BUILD)/forestay_fec/scan_final/pass $(call content,tests/xcheck/forestay_fec_xcheck_tb.sv)
	mkdir -p $(BUILD)/xcheck_final
	rm -f $@
	$(POPPY) sim --timescale 1ns/1ps -nospecify $(XCHECK_NETLISTS) --top forestay_fec_xcheck_tb --seed 1 \
	  --threads $(THREADS) > $(BUILD)/xcheck_final/xcheck.log 2>&1 || { tail -20 $(BUILD)/xcheck_final/xcheck.log; false; }
	grep -h 'XCHECK PASS' $(BUILD)/xcheck_final/xcheck.log
	! $(POPPY) sim --timescale 1ns/1ps -nospecify $(XCHECK_NETLISTS) --top forestay_fec_xcheck_tb --seed 1 \
	  --threads $(THREADS) +core_reset=1 > $(BUILD)/xcheck_final/short_reset.log 2>&1
	grep -h 'XCHECK FAIL' $(BUILD)/xcheck_final/short_reset.log
	touch $@

xcheck-final: $(BUILD)/xcheck_final/pass

# SCAN SHIFT SIMULATION
# A pattern is shifted through every chain of a level's netlist, written from the DEF
# of SCAN_STAGE (global_place while the landing flow stops there, final once routed).
SCAN_STAGE ?= global_place
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
SCAN_LEFS_window_proc := $(KIT_LEF)/fakeregfile_64x64.lef $(KIT_LEF)/fakeram7_64x256.lef
SCAN_LEFS_forestay_fec := $(SCAN_LEFS_window_proc) $(KIT_LEF)/fakeregfile_128x64.lef \
  $(BUILD)/window_proc/views/window_proc.lef
SCAN_MODELS_window_proc := rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeram7_64x256.sv
SCAN_MODELS_forestay_fec := $(SCAN_MODELS_window_proc) rtl/macros/fakeregfile_128x64.sv
SCAN_SOURCES := tests/scan/write_netlist.tcl tests/scan/cell_models.py tests/scan/scan_chains.py tests/scan/scan_shift_tb.sv
SCAN_PARTITION_window_proc :=
SCAN_PARTITION_forestay_fec = --partition window_proc=$(BUILD)/window_proc/scan_$(SCAN_STAGE)/window_proc_chains.json
SCAN_NETLISTS_window_proc :=
SCAN_NETLISTS_forestay_fec = $(BUILD)/window_proc/scan_$(SCAN_STAGE)/window_proc.v

define scan_level
$(BUILD)/$(1)/scan_$(SCAN_STAGE)/pass: $(BUILD)/$(1)/$(SCAN_STAGE)/$(1).def $(call content,$(SCAN_SOURCES) $(SCAN_MODELS_$(1))) \
    $$(if $$(SCAN_NETLISTS_$(1)),$(BUILD)/window_proc/scan_$(SCAN_STAGE)/pass)
	mkdir -p $(BUILD)/$(1)/scan_$(SCAN_STAGE)
	rm -f $$@
	DEF=$$< NETLIST=$(BUILD)/$(1)/scan_$(SCAN_STAGE)/$(1).v MACRO_LEFS="$(SCAN_LEFS_$(1))" \
	  openroad -threads $(THREADS) -exit -no_init tests/scan/write_netlist.tcl > $(BUILD)/$(1)/scan_$(SCAN_STAGE)/netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/scan_$(SCAN_STAGE)/netlist.log; false; }
	$(PYTHON) tests/scan/cell_models.py $(BUILD)/$(1)/scan_$(SCAN_STAGE)/cells.v
	$(PYTHON) tests/scan/scan_chains.py $(BUILD)/$(1)/scan_$(SCAN_STAGE)/$(1).v --top $(1) $$(SCAN_PARTITION_$(1)) \
	  --json $(BUILD)/$(1)/scan_$(SCAN_STAGE)/$(1)_chains.json --include $(BUILD)/$(1)/scan_$(SCAN_STAGE)/scan_chains.svh
	$(POPPY) sim --timescale 1ns/1ps -nospecify +incdir+$(BUILD)/$(1)/scan_$(SCAN_STAGE) $(BUILD)/$(1)/scan_$(SCAN_STAGE)/cells.v \
	  $(SCAN_MODELS_$(1)) $$(SCAN_NETLISTS_$(1)) $(BUILD)/$(1)/scan_$(SCAN_STAGE)/$(1).v tests/scan/scan_shift_tb.sv \
	  --top scan_shift_tb --seed 1 --threads $(THREADS) > $(BUILD)/$(1)/scan_$(SCAN_STAGE)/shift.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/scan_$(SCAN_STAGE)/shift.log; false; }
	grep -h 'SCAN PASS' $(BUILD)/$(1)/scan_$(SCAN_STAGE)/shift.log
	touch $$@

scan-shift-$(1): $(BUILD)/$(1)/scan_$(SCAN_STAGE)/pass
endef
$(foreach level,$(LEVELS),$(eval $(call scan_level,$(level))))

.PHONY: xcheck xcheck-fails xcheck-final $(addprefix scan-shift-,$(LEVELS))

# TOOLS ON THE PATH
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $${tool%% *} > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
.PHONY: tools-check
