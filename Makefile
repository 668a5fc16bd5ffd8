# Williwaw-SFQ slice: build, flow and sign-off

TOP      := sfq_slice
BUILD    := build
KIT      := $(BUILD)/kit
THREADS  ?= 8
ENGINES  ?= 3

export TOP BUILD KIT THREADS ENGINES

.PHONY: all help
all: place

help:
	@echo "make kit | synth | floorplan | place | cts | route | finish | bench | model | ci | signoff"

# Tool recipes are kept apart, so that the tools can change without touching this file.
-include tools/*.mk
-include flow/*.mk

# Continuous integration, in about half an hour: the sign-off's source checks, the memory release, the flow
# at full size as far as it goes, its early sign-off, the floorplan targets and equivalence.
CI_STAGE ?= 3_place

.PHONY: ci ci-bench ci-release ci-flow ci-early
ci: ci-bench ci-release ci-flow ci-early check-floorplan check-floorplan-cases eqcheck eqcheck-fault

ci-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench

ci-release: check-release check-release-cases

ci-flow: $(BUILD)/pnr/$(CI_STAGE).odb

ci-early: $(BUILD)/pnr/$(CI_STAGE).odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/pnr/$(CI_STAGE).def
