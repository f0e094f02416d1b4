# Crepe-HSE flow through placement

BUILD_DIR   ?= build
NUM_CORES   ?= 8
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

DESIGN_DIR  = $(abspath $(BUILD_DIR))/crepe_hse
SIGNATURES  = $(DESIGN_DIR)/signatures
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

# Record each stage's wall time and peak memory
timed_as = /usr/bin/time -a -o $(DESIGN_DIR)/logs/stage_times.txt -f "$(1) %e s %M kB"
TIMED = $(call timed_as,$(notdir $@))
OPENROAD = $(TIMED) openroad -exit -no_init -no_splash -threads $(NUM_CORES)

export BUILD_DIR DESIGN_DIR PLATFORM_DIR DONT_USE_CELLS

.PHONY: synth floorplan place cts route eco final views check-floorplan flow-clean FORCE

synth: $(DESIGN_DIR)/1_synth.v
floorplan: $(DESIGN_DIR)/2_4_scan.odb
place: $(DESIGN_DIR)/reports/place_timing.rpt
cts: $(DESIGN_DIR)/4_cts.odb
route: $(DESIGN_DIR)/5_2_route.odb
eco: $(DESIGN_DIR)/5_3_eco.odb
final: $(DESIGN_DIR)/6_final.gds
views: $(DESIGN_DIR)/views/crepe_hse_slow.lib $(DESIGN_DIR)/views/crepe_hse_fast.lib $(DESIGN_DIR)/views/crepe_hse_cross_ratio.txt

# Stage signatures
# A signature holds the hash of every script, input and setting of its stage
# and is rewritten only when that hash changes. Each product depends on its
# signature alone, so a stage is redone when its inputs change in content,
# never because a file was touched or rebuilt to the same bytes.
SETTINGS = $(DONT_USE_CELLS) $(PLATFORM_DIR) $(notdir $(FLOW_HOME))
define signature
	@mkdir -p $(SIGNATURES)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(SETTINGS) $(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(notdir $@) changed"; fi
endef

STAGE_SCRIPTS = flow/setup.tcl constraints/crepe_hse_flow.sdc

$(SIGNATURES)/synth.sha: $(RTL_FILES) flow/config.mk flow/synth.tcl constraints/crepe_hse_flow.sdc FORCE
	$(call signature,$(shell yosys -V))

$(SIGNATURES)/floorplan.sha: $(DESIGN_DIR)/1_synth.v flow/floorplan.tcl flow/pins.tcl $(STAGE_SCRIPTS) FORCE
	$(call signature,$(shell openroad -version))

$(SIGNATURES)/taps.sha: $(DESIGN_DIR)/2_1_floorplan.odb flow/taps.tcl $(STAGE_SCRIPTS) FORCE
	$(call signature)

$(SIGNATURES)/pdn.sha: $(DESIGN_DIR)/2_2_taps.odb flow/pdn.tcl $(STAGE_SCRIPTS) FORCE
	$(call signature)

$(SIGNATURES)/scan.sha: $(DESIGN_DIR)/2_3_pdn.odb flow/scan.tcl $(STAGE_SCRIPTS) FORCE
	$(call signature)

$(SIGNATURES)/global_place.sha: $(DESIGN_DIR)/2_4_scan.odb flow/global_place.tcl flow/clock_generator.tcl flow/port_buffers.tcl $(STAGE_SCRIPTS) FORCE
	$(call signature)

$(SIGNATURES)/scan_stitch.sha: $(DESIGN_DIR)/3_1_global_place.odb flow/scan_stitch.tcl flow/port_buffers.tcl $(STAGE_SCRIPTS) FORCE
	$(call signature)

$(SIGNATURES)/detail_place.sha: $(DESIGN_DIR)/3_2_scan_stitch.odb flow/detail_place.tcl $(STAGE_SCRIPTS) FORCE
	$(call signature)

$(SIGNATURES)/report_timing.sha: $(DESIGN_DIR)/3_place.odb flow/report_timing.tcl constraints/crepe_hse_func.sdc $(STAGE_SCRIPTS) FORCE
	$(call signature)

$(SIGNATURES)/cts.sha: $(DESIGN_DIR)/3_place.odb flow/cts.tcl flow/clock_cells.tcl $(STAGE_SCRIPTS) FORCE
	$(call signature)

$(SIGNATURES)/clock_balance.sha: $(DESIGN_DIR)/4_1_clock_tree.odb flow/clock_balance.tcl flow/clock_cells.tcl constraints/crepe_hse_func.sdc $(STAGE_SCRIPTS) FORCE
	$(call signature)

$(SIGNATURES)/hold.sha: $(DESIGN_DIR)/4_2_clock_balance.odb flow/hold.tcl constraints/crepe_hse_func.sdc constraints/crepe_hse_shift.sdc $(STAGE_SCRIPTS) FORCE
	$(call signature)

$(SIGNATURES)/global_route.sha: $(DESIGN_DIR)/4_cts.odb flow/global_route.tcl flow/routing_layers.tcl constraints/crepe_hse_func.sdc $(STAGE_SCRIPTS) FORCE
	$(call signature)

$(SIGNATURES)/detail_route.sha: $(DESIGN_DIR)/5_1_global_route.odb flow/detail_route.tcl $(STAGE_SCRIPTS) FORCE
	$(call signature)

$(SIGNATURES)/eco.sha: $(DESIGN_DIR)/5_2_route.odb flow/eco.tcl flow/clock_cells.tcl constraints/crepe_hse_func.sdc constraints/crepe_hse_shift.sdc constraints/crepe_hse_flow.sdc $(STAGE_SCRIPTS) FORCE
	$(call signature)

$(SIGNATURES)/vt_swap.sha: $(DESIGN_DIR)/5_3_eco.odb flow/vt_swap.tcl constraints/crepe_hse_func.sdc $(STAGE_SCRIPTS) FORCE
	$(call signature)

$(SIGNATURES)/finish.sha: $(DESIGN_DIR)/5_4_vt_swap.odb flow/finish.tcl $(STAGE_SCRIPTS) FORCE
	$(call signature)

$(SIGNATURES)/gds.sha: $(DESIGN_DIR)/6_final.def $(KLAYOUT_LEFS) $(CELL_GDS) FORCE
	$(call signature,$(shell klayout -v))

FORCE:

# Synthesis by ORFS
$(DESIGN_DIR)/1_synth.v: $(SIGNATURES)/synth.sha
	mkdir -p $(DESIGN_DIR)/logs $(DESIGN_DIR)/reports
	$(TIMED) $(ORFS) do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULT)/1_2_yosys.v $@

# Own stages, each from the previous database
# A stage that fails leaves no database behind, so the next make starts it again.
$(DESIGN_DIR)/2_1_floorplan.odb: $(SIGNATURES)/floorplan.sha
	$(OPENROAD) -log $(DESIGN_DIR)/logs/2_1_floorplan.log flow/floorplan.tcl || { rm -f $@; exit 1; }

$(DESIGN_DIR)/2_2_taps.odb: $(SIGNATURES)/taps.sha
	$(OPENROAD) -log $(DESIGN_DIR)/logs/2_2_taps.log flow/taps.tcl || { rm -f $@; exit 1; }

$(DESIGN_DIR)/2_3_pdn.odb: $(SIGNATURES)/pdn.sha
	$(OPENROAD) -log $(DESIGN_DIR)/logs/2_3_pdn.log flow/pdn.tcl || { rm -f $@; exit 1; }

$(DESIGN_DIR)/2_4_scan.odb: $(SIGNATURES)/scan.sha
	$(OPENROAD) -log $(DESIGN_DIR)/logs/2_4_scan.log flow/scan.tcl || { rm -f $@; exit 1; }

$(DESIGN_DIR)/3_1_global_place.odb: $(SIGNATURES)/global_place.sha
	$(OPENROAD) -log $(DESIGN_DIR)/logs/3_1_global_place.log flow/global_place.tcl || { rm -f $@; exit 1; }

$(DESIGN_DIR)/3_2_scan_stitch.odb: $(SIGNATURES)/scan_stitch.sha
	$(OPENROAD) -log $(DESIGN_DIR)/logs/3_2_scan_stitch.log flow/scan_stitch.tcl || { rm -f $@; exit 1; }

$(DESIGN_DIR)/3_place.odb: $(SIGNATURES)/detail_place.sha
	$(OPENROAD) -log $(DESIGN_DIR)/logs/3_3_detail_place.log flow/detail_place.tcl || { rm -f $@; exit 1; }

$(DESIGN_DIR)/reports/place_timing.rpt: $(SIGNATURES)/report_timing.sha
	$(OPENROAD) -log $(DESIGN_DIR)/logs/3_4_report_timing.log flow/report_timing.tcl || { rm -f $@; exit 1; }

$(DESIGN_DIR)/4_1_clock_tree.odb: $(SIGNATURES)/cts.sha
	$(OPENROAD) -log $(DESIGN_DIR)/logs/4_1_clock_tree.log flow/cts.tcl || { rm -f $@; exit 1; }

$(DESIGN_DIR)/4_2_clock_balance.odb: $(SIGNATURES)/clock_balance.sha
	$(OPENROAD) -log $(DESIGN_DIR)/logs/4_2_clock_balance.log flow/clock_balance.tcl || { rm -f $@; exit 1; }

# Hold in each mode
# Functional hold is repaired first, then shift hold, and functional hold
# is reported again on the result.
HOLD_STEPS = func shift check
$(DESIGN_DIR)/4_cts.odb: $(SIGNATURES)/hold.sha
	for step in $(HOLD_STEPS); do \
	  HOLD_STEP=$$step $(OPENROAD) -log $(DESIGN_DIR)/logs/4_3_hold_$$step.log flow/hold.tcl || { rm -f $@; exit 1; }; \
	done

$(DESIGN_DIR)/5_1_global_route.odb: $(SIGNATURES)/global_route.sha
	$(OPENROAD) -log $(DESIGN_DIR)/logs/5_1_global_route.log flow/global_route.tcl || { rm -f $@; exit 1; }

$(DESIGN_DIR)/5_2_route.odb: $(SIGNATURES)/detail_route.sha
	$(OPENROAD) -log $(DESIGN_DIR)/logs/5_2_detail_route.log flow/detail_route.tcl || { rm -f $@; exit 1; }

# ECO on the routed database
# Each step is a session of its own with one corner loaded, and writes a
# database for the next.
ECO_STEPS = electrical root_fast root design forwarded hold shift shift_slow setup route
$(DESIGN_DIR)/5_3_eco.odb: $(SIGNATURES)/eco.sha
	for step in $(ECO_STEPS); do \
	  ECO_STEP=$$step $(OPENROAD) -log $(DESIGN_DIR)/logs/5_3_eco_$$step.log flow/eco.tcl || { rm -f $@; exit 1; }; \
	done

# Swap threshold flavours on the routed database
$(DESIGN_DIR)/5_4_vt_swap.odb: $(SIGNATURES)/vt_swap.sha
	for step in find apply; do \
	  VT_SWAP_STEP=$$step $(OPENROAD) -log $(DESIGN_DIR)/logs/5_4_vt_swap_$$step.log flow/vt_swap.tcl || { rm -f $@; exit 1; }; \
	done

# The DEF and netlist come with the database
$(DESIGN_DIR)/6_final.odb: $(SIGNATURES)/finish.sha
	$(OPENROAD) -log $(DESIGN_DIR)/logs/6_1_finish.log flow/finish.tcl || { rm -f $@; exit 1; }

$(DESIGN_DIR)/6_final.def $(DESIGN_DIR)/6_final.v: $(DESIGN_DIR)/6_final.odb

# Stream the layout
# KLayout finds the LEFs relative to the DEF's folder, so the technology file
# is written there. KLayout takes the format from the name's extension, so the
# unfinished stream is named .new.gds. The SRAMs have no layout in the kit, so
# they stay empty.
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
CELL_GDS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(DESIGN_DIR)/6_final.gds: $(SIGNATURES)/gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(DESIGN_DIR)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(DESIGN_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) klayout -zz -rd design_name=crepe_hse -rd in_def=$(DESIGN_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(@:.gds=.new.gds) -rd tech_file=$(DESIGN_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(DESIGN_DIR)/logs/6_2_stream.log 2>&1 \
	  || { cat $(DESIGN_DIR)/logs/6_2_stream.log; exit 1; }
	mv $(@:.gds=.new.gds) $@

# Hand-off views
# Each corner is written in a session of its own, so that the fast model
# does not take the slow corner's clock-to-output.
$(DESIGN_DIR)/views/crepe_hse_%.lib: $(DESIGN_DIR)/6_final.gds flow/views.tcl
	VIEW_CORNER=$* $(OPENROAD) -log $(DESIGN_DIR)/logs/7_views_$*.log flow/views.tcl || { rm -f $@; exit 1; }

# Write the per-pair alignment report at both corners
# The clock report also judges the clock targets, whose verdict belongs to
# make targets, so only a missing report fails here.
$(DESIGN_DIR)/views/crepe_hse_cross_ratio.txt: $(DESIGN_DIR)/6_final.gds scripts/targets.sh scripts/clock_report.tcl
	mkdir -p $(DESIGN_DIR)/views
	DESIGN_DIR=$(DESIGN_DIR) REPORT_DIR=$(DESIGN_DIR)/views_clock bash scripts/targets.sh || true
	cp $(DESIGN_DIR)/views_clock/cross_ratio.txt $@

# Floorplan and scan targets
check-floorplan: $(DESIGN_DIR)/3_place.odb
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(DESIGN_DIR) $(ORFS_WORK)
