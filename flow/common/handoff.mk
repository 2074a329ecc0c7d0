HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS := 4
HANDOFF_LEVELS := window_proc forestay_fec forestay_fec_north forestay_fec_a1
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_CORNER_slow := SS
HANDOFF_CORNER_typical := TT
HANDOFF_CORNER_fast := FF

# LEVELS
HANDOFF_SETTINGS_window_proc := flow/window_proc/settings.tcl
HANDOFF_SETTINGS_forestay_fec := flow/forestay_fec/settings.tcl
HANDOFF_SETTINGS_forestay_fec_north := flow/forestay_fec/settings.tcl
HANDOFF_SETTINGS_forestay_fec_a1 := flow/forestay_fec/settings.tcl
HANDOFF_SDC_window_proc := flow/constraints/window_proc
HANDOFF_SDC_forestay_fec := flow/constraints/forestay_fec
HANDOFF_SDC_forestay_fec_north := eco/forestay_fec_north
HANDOFF_SDC_forestay_fec_a1 := eco/forestay_fec_a1
HANDOFF_PARTITION_forestay_fec := window_proc
HANDOFF_PARTITION_forestay_fec_north := window_proc
HANDOFF_PARTITION_forestay_fec_a1 := window_proc
HANDOFF_VIEWS_window_proc := $(addprefix $(BUILD)/window_proc/views/window_proc,.lef _slow.lib _typical.lib _fast.lib)
HANDOFF_EXTRA_forestay_fec_north := $(BUILD)/forestay_fec_north/eco/instances.csv
HANDOFF_EXTRA_forestay_fec_a1 := $(addprefix $(BUILD)/forestay_fec_a1/eco/,used_spares.txt picks.txt wiring.rpt)

# A level's constraints may source those of another level.
HANDOFF_CONSTRAINTS := $(wildcard flow/constraints/*.sdc eco/*.sdc)

handoff_inputs = $(BUILD)/$(1)/route/$(1).odb $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).gds \
  $(HANDOFF_SDC_$(1)).func.sdc $(HANDOFF_SDC_$(1)).shift.sdc $(HANDOFF_VIEWS_$(1)) $(HANDOFF_EXTRA_$(1))
handoff_missing = $(filter-out $(wildcard $(call handoff_inputs,$(1))),$(call handoff_inputs,$(1)))
handoff_partition_lib = $(if $(HANDOFF_PARTITION_$(1)),$(HANDOFF_DIR)/$(HANDOFF_PARTITION_$(1))/$(HANDOFF_PARTITION_$(1))_$(2).lib)

# One layout session of a level, with the variables that the script reads.
handoff_session = PNR_THREADS=$(HANDOFF_THREADS) LEVEL=$(1) SETTINGS=$(HANDOFF_SETTINGS_$(1)) \
  DB=$(BUILD)/$(1)/route/$(1).odb $(2) $(PNR_RUN) flow/common/handoff.tcl

# INPUTS, LAYOUT, NETLIST AND PARASITICS
# The hand-off takes each level's layout as it was signed off and never
# remakes it. Its inputs are therefore named by their absolute paths, which
# no rule of the flow makes, so make only compares their contents.
define handoff_level
$(HANDOFF_WORK)/$(1)/inputs: $$(call content,$$(wildcard $$(abspath $$(call handoff_inputs,$(1)))) $(HANDOFF_CONSTRAINTS))
	$$(if $$(call handoff_missing,$(1)),@echo "handoff: no hand-off of $(1) without $$(call handoff_missing,$(1))"; exit 1)
	@mkdir -p $$(@D) $(HANDOFF_DIR)/$(1)
	touch $$@

$(HANDOFF_DIR)/$(1)/$(1).odb: $(HANDOFF_WORK)/$(1)/inputs
	cp $(BUILD)/$(1)/route/$(1).odb $$@

$(HANDOFF_DIR)/$(1)/$(1).def $(HANDOFF_DIR)/$(1)/$(1).gds &: $(HANDOFF_WORK)/$(1)/inputs
	cp $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).gds $(HANDOFF_DIR)/$(1)/

# The kit has one set of extraction rules, so the corners share one SPEF.
$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_slow.spef $(HANDOFF_DIR)/$(1)/$(1)_typical.spef \
  $(HANDOFF_DIR)/$(1)/$(1)_fast.spef &: $(HANDOFF_WORK)/$(1)/inputs $(call content,flow/common/flat_extract.tcl flow/common/kit.tcl)
	DB=$(BUILD)/$(1)/route/$(1).odb SPEF=$(HANDOFF_DIR)/$(1)/$(1)_slow.spef NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  PNR_THREADS=$(HANDOFF_THREADS) $(PNR_RUN) flow/common/flat_extract.tcl > $(HANDOFF_WORK)/$(1)/extract.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/$(1)/extract.log; false; }
	cp $(HANDOFF_DIR)/$(1)/$(1)_slow.spef $(HANDOFF_DIR)/$(1)/$(1)_typical.spef
	cp $(HANDOFF_DIR)/$(1)/$(1)_slow.spef $(HANDOFF_DIR)/$(1)/$(1)_fast.spef

HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.odb .def .gds .v .lef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc $(HANDOFF_DIR)/$(1)/timing/$(mode)_slow_setup.rpt \
    $(HANDOFF_DIR)/$(1)/timing/$(mode)_fast_hold.rpt) \
  $(addprefix $(HANDOFF_DIR)/$(1)/,$(notdir $(HANDOFF_EXTRA_$(1))))
$(HANDOFF_DIR)/$(1)/manifest.txt: $$(HANDOFF_FILES_$(1))

handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.txt
	cat $$<
endef

# TIMING VIEWS AND ABSTRACT
# A partition's views are those that the levels above were built and signed
# off with. A level with partitions writes its own, one corner a session,
# each with the partitions' views of its corner. The slow session also
# writes the abstract.
define handoff_copied_views
$(addprefix $(HANDOFF_DIR)/$(1)/,$(notdir $(HANDOFF_VIEWS_$(1)))) &: $(HANDOFF_WORK)/$(1)/inputs
	cp $(HANDOFF_VIEWS_$(1)) $(HANDOFF_DIR)/$(1)/
endef

define handoff_written_view
$(if $(filter slow,$(2)),$(HANDOFF_DIR)/$(1)/$(1).lef) $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib &: \
  $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef $(call content,flow/common/handoff.tcl flow/common/kit.tcl) $(call handoff_partition_lib,$(1),$(2))
	$(call handoff_session,$(1),STEP=view CORNER=$(HANDOFF_CORNER_$(2)) OUT_DIR=$(HANDOFF_DIR)/$(1) \
	  SDC=$(HANDOFF_SDC_$(1)).func.sdc SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef PARTITION_LIB=$(call handoff_partition_lib,$(1),$(2))) \
	  > $(HANDOFF_WORK)/$(1)/view_$(2).log 2>&1 || { tail -n 30 $(HANDOFF_WORK)/$(1)/view_$(2).log; false; }
endef

# TIMING REPORTS AND CONSTRAINTS
# Setup at SS and hold at FF, each in a session with only that corner
# loaded. The setup session also writes the mode's constraints as read.
define handoff_timing
$(if $(filter slow,$(3)),$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc) $(HANDOFF_DIR)/$(1)/timing/$(2)_$(3)_$(4).rpt &: \
  $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef $(call content,flow/common/handoff.tcl flow/common/kit.tcl) $(call handoff_partition_lib,$(1),$(3))
	$(call handoff_session,$(1),STEP=timing MODE=$(2) CORNER=$(HANDOFF_CORNER_$(3)) OUT_DIR=$(HANDOFF_DIR)/$(1) \
	  SDC=$(HANDOFF_SDC_$(1)).$(2).sdc SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef PARTITION_LIB=$(call handoff_partition_lib,$(1),$(3))) \
	  > $(HANDOFF_WORK)/$(1)/$(2)_$(3)_$(4).log 2>&1 || { tail -n 30 $(HANDOFF_WORK)/$(1)/$(2)_$(3)_$(4).log; false; }
	head -n 4 $(HANDOFF_DIR)/$(1)/timing/$(2)_$(3)_$(4).rpt
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_timing,$(level),$(mode),slow,setup)) \
    $(eval $(call handoff_timing,$(level),$(mode),fast,hold))) \
  $(if $(HANDOFF_VIEWS_$(level)),$(eval $(call handoff_copied_views,$(level))),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_written_view,$(level),$(corner))))))

# The ECO's instance list goes with the revision.
$(HANDOFF_DIR)/forestay_fec_north/instances.csv: $(HANDOFF_WORK)/forestay_fec_north/inputs
	cp $(HANDOFF_EXTRA_forestay_fec_north) $@

# So do the metal revision's used spares, picks and wiring comparison.
$(addprefix $(HANDOFF_DIR)/forestay_fec_a1/,$(notdir $(HANDOFF_EXTRA_forestay_fec_a1))) &: $(HANDOFF_WORK)/forestay_fec_a1/inputs
	cp $(HANDOFF_EXTRA_forestay_fec_a1) $(HANDOFF_DIR)/forestay_fec_a1/

# MANIFEST
# A line a file, in name order: SHA-256, size in bytes and name.
$(HANDOFF_DIR)/%/manifest.txt:
	cd $(@D) && find . -type f ! -name 'manifest.*' -printf '%P\n' | LC_ALL=C sort | while read file; do \
	  echo "$$(sha256sum < $$file | cut -c1-64) $$(stat -c %s $$file) $$file"; done > manifest.tmp
	mv $(@D)/manifest.tmp $@

# Each session takes the whole thread allowance, so they run one at a time.
.NOTPARALLEL: handoff $(addprefix handoff-,$(HANDOFF_LEVELS)) $(foreach level,$(HANDOFF_LEVELS), \
  $(HANDOFF_DIR)/$(level)/manifest.txt $(HANDOFF_FILES_$(level)))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# The sessions must stop on parasitics that leave drivers bare, here a copy
# of the partition's that ends after its first thousand nets.
handoff-fails: $(HANDOFF_DIR)/window_proc/window_proc_slow.spef
	mkdir -p $(HANDOFF_WORK)/bad
	awk '/^\*D_NET/ { nets++ } nets <= 1000' $< > $(HANDOFF_WORK)/bad/window_proc_slow.spef
	! $(call handoff_session,window_proc,STEP=timing MODE=func CORNER=SS OUT_DIR=$(HANDOFF_WORK)/bad \
	  SDC=$(HANDOFF_SDC_window_proc).func.sdc SPEF=$(HANDOFF_WORK)/bad/window_proc_slow.spef) \
	  > $(HANDOFF_WORK)/bad/timing.log 2>&1
	grep -E 'handoff: [0-9]+ drivers of window_proc without parasitics' $(HANDOFF_WORK)/bad/timing.log

.PHONY: handoff handoff-fails $(addprefix handoff-,$(HANDOFF_LEVELS))
