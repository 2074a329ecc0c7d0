PARTITION_DIR := build/window_proc
TOP_DIR := build/forestay_fec
PARTITION_FLOORPLAN := flow/common/kit.tcl flow/common/scan.tcl $(addprefix flow/window_proc/, \
  settings.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl)
TOP_FLOORPLAN := flow/common/kit.tcl flow/common/scan.tcl flow/window_proc/macros.tcl \
  $(addprefix flow/forestay_fec/, settings.tcl floorplan.tcl pdn.tcl)
REPORTS := flow/common/reports.tcl
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
# The extraction that the last hold repair of a routed top level is judged on
# (flow/common/openrcx.tcl) runs in stock OpenROAD, whose OpenRCX makes the
# sign-off's parasitics.
EXTRACT_RUN ?= openroad -threads $(THREADS) -no_splash -no_init -exit
export EXTRACT_RUN

# Runs a layout script with its log beside the stage's results. PNR_RUN,
# which runs one script and exits, comes from the tool include.
define layout_step
	@mkdir -p $(dir $@)
	$(PNR_RUN) $(1) > $(dir $@)$(notdir $(basename $(1))).log 2>&1 || \
	  (tail -n 30 $(dir $@)$(notdir $(basename $(1))).log; false)
endef

.PHONY: window_proc-floorplan window_proc-global-place window_proc-place window_proc-global-route \
  window_proc-abstract window_proc-arrangements window_proc-cts window_proc-route window_proc-final \
  window_proc-views forestay_fec-floorplan forestay_fec-place forestay_fec-global-route forestay_fec-cts \
  forestay_fec-route forestay_fec-final layout-pictures check-floorplan check-floorplan-fails route-markers-fails \
  check-floorplan-window_proc check-floorplan-forestay_fec

# PARTITION
$(PARTITION_DIR)/floorplan/window_proc.odb: $(PARTITION_DIR)/synth/window_proc.v $(call content,$(PARTITION_FLOORPLAN))
	$(call layout_step,flow/window_proc/floorplan.tcl)

$(PARTITION_DIR)/global_place/window_proc.odb: $(PARTITION_DIR)/floorplan/window_proc.odb \
  $(call content,flow/window_proc/global_place.tcl flow/common/spares.tcl)
	$(call layout_step,flow/window_proc/global_place.tcl)

$(PARTITION_DIR)/place/window_proc.odb: $(PARTITION_DIR)/global_place/window_proc.odb \
  $(call content,flow/window_proc/place.tcl flow/window_proc/paths.tcl flow/common/spares.tcl $(REPORTS))
	$(call layout_step,flow/window_proc/place.tcl)

$(PARTITION_DIR)/global_route/window_proc.odb: $(PARTITION_DIR)/place/window_proc.odb \
  $(call content,flow/window_proc/global_route.tcl)
	$(call layout_step,flow/window_proc/global_route.tcl)

$(PARTITION_DIR)/abstract/window_proc.lef: $(PARTITION_DIR)/place/window_proc.odb $(call content,flow/window_proc/abstract.tcl)
	$(call layout_step,flow/window_proc/abstract.tcl)

CLOCK_SCRIPTS := flow/common/clock.tcl flow/common/scan.tcl flow/common/ports.tcl flow/common/spares.tcl
$(PARTITION_DIR)/cts/window_proc.odb: $(PARTITION_DIR)/place/window_proc.odb $(call content,flow/window_proc/cts.tcl \
  flow/window_proc/settings.tcl $(CLOCK_SCRIPTS) flow/common/hold.tcl flow/window_proc/paths.tcl $(REPORTS))
	$(call layout_step,flow/window_proc/cts.tcl)

$(PARTITION_DIR)/route/window_proc.odb: $(PARTITION_DIR)/cts/window_proc.odb \
  $(call content,flow/window_proc/route.tcl flow/window_proc/settings.tcl flow/common/clock.tcl flow/common/hold.tcl flow/common/estimates.tcl)
	$(call layout_step,flow/window_proc/route.tcl)

# FINAL LAYOUT
# The GDS is merged from the routed DEF and the cells' layouts. The macros
# have no layout and stay empty cells.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_VTS := R L SL
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(KIT_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_MACRO_LEFS := $(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
EMPTY_CELLS := fake.*
KLAYOUT_TEMPLATE := $(KIT_DIR)/KLayout/asap7.lyt
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(PARTITION_DIR)/final/window_proc.def: $(PARTITION_DIR)/route/window_proc.odb
	@mkdir -p $(dir $@)
	cp $(PARTITION_DIR)/route/window_proc.def $@

$(PARTITION_DIR)/final/klayout.lyt: $(call content,$(KLAYOUT_TEMPLATE))
	@mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) --output $@ \
	  --lef-files $(KIT_LEFS) $(PARTITION_MACRO_LEFS) --reference-dir $(dir $@)

$(PARTITION_DIR)/final/window_proc.gds: $(PARTITION_DIR)/final/window_proc.def $(PARTITION_DIR)/final/klayout.lyt
	GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz -rd design_name=window_proc -rd in_def=$(PARTITION_DIR)/final/window_proc.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(PARTITION_DIR)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(dir $@)gds.log 2>&1 || (tail -n 30 $(dir $@)gds.log; false)
	$(KLAYOUT_PYTHON) flow/common/stream_stable.py $@ >> $(dir $@)gds.log

# TIMING VIEWS AND ABSTRACT
# Each corner's view is written in a session of its own, with only that
# corner's libraries loaded.
VIEW_CORNERS := slow:SS typical:TT fast:FF
PARTITION_VIEWS := $(PARTITION_DIR)/views/window_proc.lef $(foreach pair,$(VIEW_CORNERS), \
  $(PARTITION_DIR)/views/window_proc_$(firstword $(subst :, ,$(pair))).lib \
  $(PARTITION_DIR)/views/window_proc_$(firstword $(subst :, ,$(pair))).banks)
$(PARTITION_VIEWS) &: $(PARTITION_DIR)/route/window_proc.odb $(call content,flow/window_proc/abstract.tcl)
	@mkdir -p $(dir $@)
	for pair in $(VIEW_CORNERS); do \
	  ABSTRACT_STAGE=route VIEW_DIR=views VIEW_NAME=$${pair%%:*} VIEW_CORNER=$${pair##*:} \
	    $(PNR_RUN) flow/window_proc/abstract.tcl > $(dir $@)abstract_$${pair%%:*}.log 2>&1 \
	    || { tail -n 30 $(dir $@)abstract_$${pair%%:*}.log; exit 1; }; \
	done

window_proc-cts: $(PARTITION_DIR)/cts/window_proc.odb
window_proc-route: $(PARTITION_DIR)/route/window_proc.odb
window_proc-final: $(PARTITION_DIR)/final/window_proc.def $(PARTITION_DIR)/final/window_proc.gds
window_proc-views: $(PARTITION_DIR)/views/window_proc.lef
window_proc-floorplan: $(PARTITION_DIR)/floorplan/window_proc.odb
window_proc-global-place: $(PARTITION_DIR)/global_place/window_proc.odb
window_proc-place: $(PARTITION_DIR)/place/window_proc.odb
window_proc-global-route: $(PARTITION_DIR)/global_route/window_proc.odb
window_proc-abstract: $(PARTITION_DIR)/abstract/window_proc.lef

# The macro arrangements are compared at global route, each in a folder of
# its own.
ARRANGEMENTS := outward facing
window_proc-arrangements: $(PARTITION_DIR)/synth/window_proc.v $(call content,$(PARTITION_FLOORPLAN))
	for arrangement in $(ARRANGEMENTS); do \
	  dir=$(PARTITION_DIR)/arrangement_$$arrangement; mkdir -p $$dir; \
	  for stage in floorplan global_place place global_route; do \
	    LAYOUT_DIR=$$dir ARRANGEMENT=$$arrangement $(PNR_RUN) flow/window_proc/$$stage.tcl \
	      > $$dir/$$stage.log 2>&1 || { tail -n 30 $$dir/$$stage.log; exit 1; }; \
	  done; \
	done
	for arrangement in $(ARRANGEMENTS); do \
	  echo "== $$arrangement"; cat $(PARTITION_DIR)/arrangement_$$arrangement/global_route/summary.rpt; \
	done

# TOP
$(TOP_DIR)/floorplan/forestay_fec.odb: $(TOP_DIR)/synth/forestay_fec.v $(PARTITION_DIR)/views/window_proc.lef \
  $(call content,$(TOP_FLOORPLAN))
	$(call layout_step,flow/forestay_fec/floorplan.tcl)

$(TOP_DIR)/global_place/forestay_fec.odb: $(TOP_DIR)/floorplan/forestay_fec.odb \
  $(call content,flow/forestay_fec/global_place.tcl flow/common/spares.tcl)
	$(call layout_step,flow/forestay_fec/global_place.tcl)

$(TOP_DIR)/place/forestay_fec.odb: $(TOP_DIR)/global_place/forestay_fec.odb \
  $(call content,flow/forestay_fec/place.tcl flow/common/spares.tcl $(REPORTS))
	$(call layout_step,flow/forestay_fec/place.tcl)

$(TOP_DIR)/global_route/forestay_fec.odb: $(TOP_DIR)/place/forestay_fec.odb \
  $(call content,flow/forestay_fec/global_route.tcl)
	$(call layout_step,flow/forestay_fec/global_route.tcl)

$(TOP_DIR)/cts/forestay_fec.odb: $(TOP_DIR)/place/forestay_fec.odb $(call content,flow/forestay_fec/cts.tcl \
  flow/forestay_fec/settings.tcl flow/forestay_fec/link_taps.tcl $(CLOCK_SCRIPTS) flow/common/hold.tcl $(REPORTS))
	$(call layout_step,flow/forestay_fec/cts.tcl)

$(TOP_DIR)/route/forestay_fec.odb: $(TOP_DIR)/cts/forestay_fec.odb $(call content,flow/forestay_fec/route.tcl \
  flow/forestay_fec/settings.tcl flow/forestay_fec/link_taps.tcl flow/common/clock.tcl flow/common/hold.tcl \
  flow/common/markers.tcl flow/common/openrcx_hold.tcl flow/common/openrcx.tcl $(REPORTS))
	$(call layout_step,flow/forestay_fec/route.tcl)

TOP_MACRO_LEFS := $(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef \
  $(PARTITION_DIR)/views/window_proc.lef

$(TOP_DIR)/final/forestay_fec.def: $(TOP_DIR)/route/forestay_fec.odb
	@mkdir -p $(dir $@)
	cp $(TOP_DIR)/route/forestay_fec.def $@

$(TOP_DIR)/final/klayout.lyt: $(call content,$(KLAYOUT_TEMPLATE))
	@mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) --output $@ \
	  --lef-files $(KIT_LEFS) $(TOP_MACRO_LEFS) --reference-dir $(dir $@)

$(TOP_DIR)/final/forestay_fec.gds: $(TOP_DIR)/final/forestay_fec.def $(TOP_DIR)/final/klayout.lyt \
  $(PARTITION_DIR)/final/window_proc.gds
	GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz -rd design_name=forestay_fec -rd in_def=$(TOP_DIR)/final/forestay_fec.def \
	  -rd in_files="$(KIT_GDS) $(PARTITION_DIR)/final/window_proc.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_DIR)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(dir $@)gds.log 2>&1 || (tail -n 30 $(dir $@)gds.log; false)
	$(KLAYOUT_PYTHON) flow/common/stream_stable.py $@ >> $(dir $@)gds.log

forestay_fec-cts: $(TOP_DIR)/cts/forestay_fec.odb
forestay_fec-route: $(TOP_DIR)/route/forestay_fec.odb
forestay_fec-final: $(TOP_DIR)/final/forestay_fec.def $(TOP_DIR)/final/forestay_fec.gds
forestay_fec-floorplan: $(TOP_DIR)/floorplan/forestay_fec.odb
forestay_fec-place: $(TOP_DIR)/place/forestay_fec.odb
forestay_fec-global-route: $(TOP_DIR)/global_route/forestay_fec.odb

# PICTURES
%/layout.png: %/window_proc.odb $(call content,flow/common/picture.tcl)
	LEVEL=window_proc DEF=$*/window_proc.def PNG=$@ $(PICTURE) flow/common/picture.tcl > $*/picture.log 2>&1

%/layout_top.png: %/forestay_fec.odb $(call content,flow/common/picture.tcl)
	LEVEL=forestay_fec DEF=$*/forestay_fec.def PNG=$@ $(PICTURE) flow/common/picture.tcl > $*/picture.log 2>&1

layout-pictures: $(PARTITION_DIR)/floorplan/layout.png $(PARTITION_DIR)/place/layout.png \
  $(TOP_DIR)/floorplan/layout_top.png $(TOP_DIR)/place/layout_top.png

# FLOORPLAN CHECKS
check-floorplan: check-floorplan-window_proc check-floorplan-forestay_fec

check-floorplan-window_proc: $(PARTITION_DIR)/place/window_proc.odb
	python3 flow/check_floorplan.py window_proc $(PARTITION_DIR)/place/window_proc.def

check-floorplan-forestay_fec: $(TOP_DIR)/place/forestay_fec.odb
	python3 flow/check_floorplan.py forestay_fec $(TOP_DIR)/place/forestay_fec.def

# The check must fail on a copy of the placed partition whose first west link
# pin has been moved to the south edge.
check-floorplan-fails: $(PARTITION_DIR)/place/window_proc.odb
	@mkdir -p $(PARTITION_DIR)/check
	python3 flow/common/misplace_pin.py $(PARTITION_DIR)/place/window_proc.def 'fwd_in_data[0]' south \
	  $(PARTITION_DIR)/check/misplaced_pin.def
	! python3 flow/check_floorplan.py window_proc $(PARTITION_DIR)/check/misplaced_pin.def \
	  > $(PARTITION_DIR)/check/misplaced_pin.log
	grep -F 'FAIL: pin fwd_in_data[0] on the south edge, not west' $(PARTITION_DIR)/check/misplaced_pin.log

# SLVT SHARE
vt-share: $(PARTITION_DIR)/final/window_proc.def $(TOP_DIR)/final/forestay_fec.def
	$(PYTHON) flow/common/vt_share.py $(PARTITION_DIR)/final/window_proc.def
	$(PYTHON) flow/common/vt_share.py $(TOP_DIR)/final/forestay_fec.def
.PHONY: vt-share

# HOLD CELLS
# The hold cells and hold buffers of the routed partition, against the
# specification's 2,000. The count must fail on a copy of the DEF that holds
# 2,001 more hold buffers, and on one with a component line it cannot read.
hold-count: $(PARTITION_DIR)/final/window_proc.def flow/common/hold_count.py
	$(PYTHON) flow/common/hold_count.py $(PARTITION_DIR)/final/window_proc.def

hold-count-fails: $(PARTITION_DIR)/final/window_proc.def flow/common/hold_count.py
	@mkdir -p $(PARTITION_DIR)/hold_count
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  extra = "".join("- hold%d BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n" % (900000 + i) for i in range(2001)); \
	  text = re.sub(r"\nCOMPONENTS (\d+) ;\n", lambda m: "\nCOMPONENTS %d ;\n%s" % (int(m.group(1)) + 2001, extra), text, count=1); \
	  open(sys.argv[2], "w").write(text)' $(PARTITION_DIR)/final/window_proc.def $(PARTITION_DIR)/hold_count/more.def
	! $(PYTHON) flow/common/hold_count.py $(PARTITION_DIR)/hold_count/more.def > $(PARTITION_DIR)/hold_count/more.txt
	grep -E '^FAIL: [0-9]+ hold cells and buffers in .*, over 2000$$' $(PARTITION_DIR)/hold_count/more.txt
	sed -E '0,/^( *- link_hold_[0-9]+) HB[1-4]xp67_ASAP7_75t_R /s//\1 /' $(PARTITION_DIR)/final/window_proc.def \
	  > $(PARTITION_DIR)/hold_count/broken.def
	! $(PYTHON) flow/common/hold_count.py $(PARTITION_DIR)/hold_count/broken.def > $(PARTITION_DIR)/hold_count/broken.txt
	grep -E '^FAIL: .*: link_hold_[0-9]+ is named for hold but is a \+$$' $(PARTITION_DIR)/hold_count/broken.txt
.PHONY: hold-count hold-count-fails

# FEED POINTS
# The top's IR drop is fed where the chip's M8 grid would cross its M7 straps.
# The committed list is generated from the floorplan, where the grid is built,
# and must equal a fresh one.
feeds: $(TOP_DIR)/floorplan/forestay_fec.odb flow/forestay_fec/feed_points.py
	$(PYTHON) flow/forestay_fec/feed_points.py $(TOP_DIR)/floorplan/forestay_fec.def signoff/forestay_fec.feeds.toml

feeds-check: $(TOP_DIR)/floorplan/forestay_fec.odb flow/forestay_fec/feed_points.py
	$(PYTHON) flow/forestay_fec/feed_points.py $(TOP_DIR)/floorplan/forestay_fec.def $(TOP_DIR)/floorplan/feeds.toml
	cmp $(TOP_DIR)/floorplan/feeds.toml signoff/forestay_fec.feeds.toml
.PHONY: feeds feeds-check

# The top's route stage stops on any marker left by its last detailed route;
# its count must fail on run r27's marker report and on spoiled reports.
route-markers-fails: flow/common/markers.tcl flow/common/markers_fails.tcl runs/r27/forestay_fec_route_markers.rpt
	@mkdir -p $(TOP_DIR)
	SCRATCH=$(TOP_DIR)/markers_fails $(PNR_RUN) flow/common/markers_fails.tcl > $(TOP_DIR)/markers_fails.log 2>&1 || \
	  { tail -5 $(TOP_DIR)/markers_fails.log; false; }
	grep -F 'the gate stopped on' $(TOP_DIR)/markers_fails.log
