# Williwaw-SFQ slice: build, flow and sign-off

TOP      := sfq_slice
BUILD    := build
KIT      := $(BUILD)/kit
THREADS  ?= 8
ENGINES  ?= 4

export TOP BUILD KIT THREADS ENGINES

.PHONY: all help
all: place

help:
	@echo "make kit | synth | floorplan | place | cts | route | finish | bench | model | ci | signoff"

# Tool recipes are kept apart, so that the tools can change without touching this file.
-include tools/*.mk
-include flow/*.mk
