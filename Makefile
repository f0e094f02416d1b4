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

# Lint the RTL with the kit cells that it instantiates
# The clock gate and the clock mux are read from the kit's cell models, whose
# own warnings are waived by file. The divider declares its shifted dividend
# at full width and reads only the low bits that form the remainder, so that
# warning is waived too. Every other warning fails the target.
KIT_CELLS = $(PLATFORM_DIR)/verilog/stdcell

lint:
	config=$$(mktemp --suffix=.vlt); \
	printf '%s\n' '`verilator_config' \
	  'lint_off -file "$(KIT_CELLS)/*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*rtl/crepe_divider.sv" -match "*dividend_high*"' > $$config; \
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $(TOP) \
	  $$config $(RTL_FILES) rtl/models/*.sv \
	  -v $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v; \
	status=$$?; \
	rm -f $$config; \
	exit $$status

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

# Flush a pattern through every scan chain of a netlist
SCAN_SIM_NETLIST ?= $(BUILD)/6_final.v
SCAN_SIM_CHAINS ?= $(BUILD)/reports/scan_chains.txt

.PHONY: scan-sim reset-sim

scan-sim: $(SCAN_SIM_NETLIST) $(SCAN_SIM_CHAINS)
	bash scripts/scan_shift_sim.sh --netlist $(SCAN_SIM_NETLIST) --chains $(SCAN_SIM_CHAINS) --out $(BUILD)/scan_shift_sim

# Check the control outputs after each reset from an unknown start
RESET_SIM_NETLIST ?= $(BUILD)/1_synth.v
RESET_SIM_DESIGN ?= design.json

reset-sim: $(RESET_SIM_NETLIST)
	bash scripts/reset_sim.sh --design $(RESET_SIM_DESIGN) --netlist $(RESET_SIM_NETLIST) --out $(BUILD)/reset_sim

# Check insertion delay, skew, cross-ratio alignment and SLVT share on the routed database
.PHONY: targets

SIGNOFF_OUT ?= build/signoff/$(TOP)

targets:
	DESIGN_DIR=$(BUILD) SIGNOFF_OUT=$(SIGNOFF_OUT) bash scripts/targets.sh

# Sign a release off from its GDS
# Each check runs even when an earlier one fails, and the target fails if any
# did. SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv. The
# arguments are the configuration, the design folder, the scan chain list
# and the design description.
SIGNOFF_ARGS ?=
define run_signoff
	status=0; \
	$(call timed_as,signoff_run) signoff run $(1) $(SIGNOFF_ARGS) || status=1; \
	$(call timed_as,scan_sim) $(MAKE) scan-sim BUILD=$(2) SCAN_SIM_CHAINS=$(3) || status=1; \
	$(call timed_as,reset_sim) $(MAKE) reset-sim BUILD=$(2) RESET_SIM_DESIGN=$(4) || status=1; \
	$(call timed_as,targets) $(MAKE) targets BUILD=$(2) SIGNOFF_OUT=build/signoff/$(basename $(notdir $(1))) || status=1; \
	$(MAKE) worst-paths BUILD=$(2) SIGNOFF_OUT=build/signoff/$(basename $(notdir $(1))) || status=1; \
	exit $$status
endef

# Release 1.3: release 1.1's database with the functional ECO of both patches
# No register is added, so the ECO's netlist keeps release 1.1's chains.
.PHONY: signoff-frozen
signoff: private DESIGN_DIR = $(ECO_DESIGN_DIR)
signoff: eco-final eco-views
	$(call run_signoff,signoff/crepe_hse_eco.toml,build/eco/crepe_hse,$(BUILD)/reports/scan_chains.txt,eco/design.json)

# Release 1.1 alone
signoff-frozen: final
	$(call run_signoff,$(SIGNOFF_CONFIG),$(BUILD),$(BUILD)/reports/scan_chains.txt,design.json)

# List the worst setup and hold paths of each mode at SS and FF from the sign-off run
.PHONY: worst-paths
worst-paths:
	set -o pipefail; python3 scripts/worst_paths.py $(SIGNOFF_OUT) | tee $(BUILD)/reports/worst_paths.txt

include flow/flow.mk
include eco/eco.mk

clean:
	rm -rf $(BUILD) build/signoff

# Draw the layout picture that the README shows
IMAGE_DB ?= $(BUILD)/6_final.odb
IMAGE_PNG ?= runs/layout.png
IMAGE_MARKED ?=

image: $(IMAGE_DB)
	IMAGE_DB=$(IMAGE_DB) IMAGE_BOXES=$(BUILD)/reports/placement_boxes.txt \
	  openroad -exit -no_init -no_splash scripts/placement_boxes.tcl
	IMAGE_BOXES=$(BUILD)/reports/placement_boxes.txt IMAGE_PNG=$(IMAGE_PNG) IMAGE_MARKED=$(IMAGE_MARKED) \
	  $(PYTHON_EXE) scripts/placement_image.py
