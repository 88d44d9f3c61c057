# Source dates from content, before make compares any of them
# A new checkout gives every file the date of the checkout, so each unchanged tracked file gets
# back the date that the build folder recorded for it, and only changed files look new to make.

RESTAMP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RESTAMP_RECORD ?= $(abspath $(RESTAMP_DIR)/../build)/source_stamps.json

ifndef RESTAMP_DONE
RESTAMP_OUTPUT := $(shell python3 $(RESTAMP_DIR)/restamp.py --root $(RESTAMP_DIR)/.. --record $(RESTAMP_RECORD) 2>&1)
ifneq ($(.SHELLSTATUS),0)
$(error $(RESTAMP_OUTPUT))
endif
$(info $(RESTAMP_OUTPUT))
export RESTAMP_DONE := 1
endif
