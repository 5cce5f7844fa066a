# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
ROOT    := $(CURDIR)
BUILD   := build
THREADS ?= 8

.PHONY: all test ci signoff clean

all: test

# Tool bindings and per-level flows
include tools/tools.mk
include flow/dpa_tile/rules.mk
include flow/isobar_dpa/rules.mk
include tools/checks.mk
include tools/own_checks.mk
include checks/rules.mk
-include tb/bench.mk
-include model/model.mk

clean:
	rm -rf $(BUILD)/*
