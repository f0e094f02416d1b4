# Crepe-HSE flow through placement

BUILD_DIR   ?= build
NUM_CORES   ?= 8
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

DESIGN_DIR  = $(abspath $(BUILD_DIR))/crepe_hse
ORFS_WORK   = $(abspath $(BUILD_DIR))/orfs
ORFS_RESULT = $(ORFS_WORK)/results/asap7/crepe_hse/base

# The platform sets its own list with '=', so the full list goes on make's
# command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)

export BUILD_DIR DESIGN_DIR PLATFORM_DIR DONT_USE_CELLS

.PHONY: synth floorplan place check-floorplan flow-clean

synth: $(DESIGN_DIR)/synth.v
floorplan: $(DESIGN_DIR)/scan.odb
place: $(DESIGN_DIR)/reports/place_timing.rpt

# Synthesis by ORFS
$(DESIGN_DIR)/synth.v: $(RTL_FILES) flow/config.mk flow/synth.tcl constraints/crepe_hse_flow.sdc
	mkdir -p $(DESIGN_DIR)/logs $(DESIGN_DIR)/reports
	$(ORFS) do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULT)/1_2_yosys.v $@

# Own stages, each from the previous database
$(DESIGN_DIR)/floorplan.odb: $(DESIGN_DIR)/synth.v flow/floorplan.tcl flow/setup.tcl constraints/crepe_hse_flow.sdc
	$(OPENROAD) -log $(DESIGN_DIR)/logs/floorplan.log flow/floorplan.tcl

$(DESIGN_DIR)/taps.odb: $(DESIGN_DIR)/floorplan.odb flow/taps.tcl
	$(OPENROAD) -log $(DESIGN_DIR)/logs/taps.log flow/taps.tcl

$(DESIGN_DIR)/pdn.odb: $(DESIGN_DIR)/taps.odb flow/pdn.tcl
	$(OPENROAD) -log $(DESIGN_DIR)/logs/pdn.log flow/pdn.tcl

$(DESIGN_DIR)/scan.odb: $(DESIGN_DIR)/pdn.odb flow/scan.tcl
	$(OPENROAD) -log $(DESIGN_DIR)/logs/scan.log flow/scan.tcl

$(DESIGN_DIR)/global_place.odb: $(DESIGN_DIR)/scan.odb flow/global_place.tcl
	$(OPENROAD) -log $(DESIGN_DIR)/logs/global_place.log flow/global_place.tcl

$(DESIGN_DIR)/detail_place.odb: $(DESIGN_DIR)/global_place.odb flow/detail_place.tcl
	$(OPENROAD) -log $(DESIGN_DIR)/logs/detail_place.log flow/detail_place.tcl

$(DESIGN_DIR)/reports/place_timing.rpt: $(DESIGN_DIR)/detail_place.odb flow/report_timing.tcl constraints/crepe_hse_func.sdc
	$(OPENROAD) -log $(DESIGN_DIR)/logs/report_timing.log flow/report_timing.tcl
	! grep -H "not found\|unconstrained endpoints" $(DESIGN_DIR)/logs/*.log

# Floorplan and scan targets
check-floorplan: $(DESIGN_DIR)/global_place.odb
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(DESIGN_DIR) $(ORFS_WORK)
