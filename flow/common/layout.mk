PARTITION_DIR := build/window_proc
TOP_DIR := build/forestay_fec
PARTITION_FLOORPLAN := flow/common/kit.tcl flow/common/scan.tcl $(addprefix flow/window_proc/, \
  settings.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl)
TOP_FLOORPLAN := flow/common/kit.tcl flow/common/scan.tcl flow/window_proc/macros.tcl \
  $(addprefix flow/forestay_fec/, settings.tcl floorplan.tcl pdn.tcl)
REPORTS := flow/common/reports.tcl
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Runs a layout script with its log beside the stage's results. PNR_RUN,
# which runs one script and exits, comes from the tool include.
define layout_step
	@mkdir -p $(dir $@)
	$(PNR_RUN) $(1) > $(dir $@)$(notdir $(basename $(1))).log 2>&1 || \
	  (tail -n 30 $(dir $@)$(notdir $(basename $(1))).log; false)
endef

.PHONY: window_proc-floorplan window_proc-global-place window_proc-place window_proc-global-route \
  window_proc-abstract window_proc-arrangements forestay_fec-floorplan forestay_fec-place \
  forestay_fec-global-route layout-pictures check-floorplan check-floorplan-fails

# PARTITION
$(PARTITION_DIR)/floorplan/window_proc.odb: $(PARTITION_DIR)/synth/window_proc.v $(PARTITION_FLOORPLAN)
	$(call layout_step,flow/window_proc/floorplan.tcl)

$(PARTITION_DIR)/global_place/window_proc.odb: $(PARTITION_DIR)/floorplan/window_proc.odb flow/window_proc/global_place.tcl
	$(call layout_step,flow/window_proc/global_place.tcl)

$(PARTITION_DIR)/place/window_proc.odb: $(PARTITION_DIR)/global_place/window_proc.odb flow/window_proc/place.tcl \
  flow/window_proc/paths.tcl $(REPORTS)
	$(call layout_step,flow/window_proc/place.tcl)

$(PARTITION_DIR)/global_route/window_proc.odb: $(PARTITION_DIR)/place/window_proc.odb flow/window_proc/global_route.tcl
	$(call layout_step,flow/window_proc/global_route.tcl)

$(PARTITION_DIR)/abstract/window_proc.lef: $(PARTITION_DIR)/place/window_proc.odb flow/window_proc/abstract.tcl
	$(call layout_step,flow/window_proc/abstract.tcl)

window_proc-floorplan: $(PARTITION_DIR)/floorplan/window_proc.odb
window_proc-global-place: $(PARTITION_DIR)/global_place/window_proc.odb
window_proc-place: $(PARTITION_DIR)/place/window_proc.odb
window_proc-global-route: $(PARTITION_DIR)/global_route/window_proc.odb
window_proc-abstract: $(PARTITION_DIR)/abstract/window_proc.lef

# The macro arrangements are compared at global route, each in a folder of
# its own.
ARRANGEMENTS := outward facing
window_proc-arrangements: $(PARTITION_DIR)/synth/window_proc.v $(PARTITION_FLOORPLAN)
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
$(TOP_DIR)/floorplan/forestay_fec.odb: $(TOP_DIR)/synth/forestay_fec.v $(PARTITION_DIR)/abstract/window_proc.lef $(TOP_FLOORPLAN)
	$(call layout_step,flow/forestay_fec/floorplan.tcl)

$(TOP_DIR)/global_place/forestay_fec.odb: $(TOP_DIR)/floorplan/forestay_fec.odb flow/forestay_fec/global_place.tcl
	$(call layout_step,flow/forestay_fec/global_place.tcl)

$(TOP_DIR)/place/forestay_fec.odb: $(TOP_DIR)/global_place/forestay_fec.odb flow/forestay_fec/place.tcl $(REPORTS)
	$(call layout_step,flow/forestay_fec/place.tcl)

$(TOP_DIR)/global_route/forestay_fec.odb: $(TOP_DIR)/place/forestay_fec.odb flow/forestay_fec/global_route.tcl
	$(call layout_step,flow/forestay_fec/global_route.tcl)

forestay_fec-floorplan: $(TOP_DIR)/floorplan/forestay_fec.odb
forestay_fec-place: $(TOP_DIR)/place/forestay_fec.odb
forestay_fec-global-route: $(TOP_DIR)/global_route/forestay_fec.odb

# PICTURES
%/layout.png: %/window_proc.odb
	LEVEL=window_proc DEF=$*/window_proc.def PNG=$@ $(PICTURE) flow/common/picture.tcl > $*/picture.log 2>&1

%/layout_top.png: %/forestay_fec.odb
	LEVEL=forestay_fec DEF=$*/forestay_fec.def PNG=$@ $(PICTURE) flow/common/picture.tcl > $*/picture.log 2>&1

layout-pictures: $(PARTITION_DIR)/floorplan/layout.png $(PARTITION_DIR)/place/layout.png \
  $(TOP_DIR)/floorplan/layout_top.png $(TOP_DIR)/place/layout_top.png

# FLOORPLAN CHECKS
check-floorplan: $(PARTITION_DIR)/place/window_proc.odb $(TOP_DIR)/place/forestay_fec.odb
	python3 flow/check_floorplan.py window_proc $(PARTITION_DIR)/place/window_proc.def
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
