# Tresco-HDM build: RTL checks, models, flow and sign-off
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build

.PHONY: all
all: help

.PHONY: help
help:
	@echo "targets: bench model synth-lane synth-top place-lane place-top check-floorplan signoff-early ci"

include $(sort $(wildcard mk/*.mk))
