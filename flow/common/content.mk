BUILD ?= build
PYTHON ?= python3

# CONTENT STAMPS
# A stage is made again when the content of one of its inputs changes, not its
# date. Rules name their inputs through `content`, which stands for a stamp under
# $(STAMP_DIR) that holds the file's SHA-256. Once every rule has been read, the
# Makefile calls `content_refresh`, which brings all the named stamps up to date
# before make compares any dates: a stamp is written again only when its file's
# sum differs, so a touched file, or a checkout that leaves a file as it was,
# makes nothing again, while a changed one does. A new stamp takes its file's
# date, so a build folder that holds results newer than their inputs keeps them,
# and a fresh one builds all. Since the stamps are current before the rules run,
# make -n and make -q still tell what is out of date.
# Only files that no rule of this make run writes are named this way: the
# checkout, the kit, and the results that the hand-off takes but never makes.
# Results that the flow makes pass on by date, since only make writes them.
STAMP_DIR := $(BUILD)/stamps
CONTENT_FILES :=
content = $(eval CONTENT_FILES += $(1))$(foreach file,$(1),$(STAMP_DIR)/$(if $(filter /%,$(file)),abs$(file),rel/$(file)).sha256)

define content_refresh
$(eval CONTENT_REFRESH := $(shell $(PYTHON) flow/common/content_stamps.py $(STAMP_DIR) $(sort $(CONTENT_FILES)) 2>&1; echo "status $$?"))
$(if $(filter 0,$(lastword $(CONTENT_REFRESH))),,$(error content stamps: $(CONTENT_REFRESH)))
endef
