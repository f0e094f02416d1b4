# Crepe-HSE build

SHELL := /bin/bash
TOP := crepe_hse
BUILD ?= build/$(TOP)
SIGNOFF_CONFIG := signoff/$(TOP).toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all test ci lint bench mutants cases signoff early image clean

all: place

# Run the checks that CI runs
test: ci

ci:
	bash scripts/ci.sh

# Lint the RTL with the kit models that simulation uses
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module $(TOP) $(RTL_FILES) rtl/models/*.sv

# Run the bench and the design checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

# Regenerate the bench's case files from the reference model
cases:
	python3 -m model.gen_cases --out tests/cases

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.odb

include flow/flow.mk

clean:
	rm -rf $(BUILD) build/signoff

# Draw the placement picture that the README shows
image: $(BUILD)/3_place.odb
	IMAGE_DB=$(BUILD)/3_place.odb IMAGE_BOXES=$(BUILD)/reports/placement_boxes.txt \
	  openroad -exit -no_init -no_splash scripts/placement_boxes.tcl
	IMAGE_BOXES=$(BUILD)/reports/placement_boxes.txt IMAGE_PNG=runs/placement.png \
	  $(PYTHON_EXE) scripts/placement_image.py
