SHELL := /bin/bash
BUILD ?= build
NUM_CONTEXTS ?= 1

.PHONY: all
all: synth

-include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))
