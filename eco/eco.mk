# Release 1.2 functional ECO

ECO_DIR        = $(abspath $(BUILD_DIR))/eco
ECO_SRC        = $(ECO_DIR)/src
ECO_DESIGN_DIR = $(ECO_DIR)/crepe_hse
ECO_SIGNATURES = $(ECO_DESIGN_DIR)/signatures
ECO_PATCHES    = eco/rtl.patch eco/tb.patch
ECO_RTL        = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_OPENROAD   = $(call timed_as,$(notdir $@)) openroad -exit -no_init -no_splash -threads $(NUM_CORES)

.PHONY: eco-src eco-synth eco-start eco-logic eco-route eco-final eco-views

eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_DESIGN_DIR)/1_synth.v
eco-start: $(ECO_DESIGN_DIR)/start.ok
eco-logic: $(ECO_DESIGN_DIR)/eco_1_logic.odb
eco-route: $(ECO_DESIGN_DIR)/eco_2_route.odb
eco-final: $(ECO_DESIGN_DIR)/6_final.gds
eco-views: $(ECO_DESIGN_DIR)/views/crepe_hse_slow.lib

# Stage signatures, as for the frozen flow
$(ECO_SIGNATURES)/%.sha: private SIGNATURES = $(ECO_SIGNATURES)

# Patched copy of the sources
# The frozen rtl/ and tb/ are copied and patched under the build folder. A
# patch that does not apply exactly, without fuzz or offset, stops the build.
$(ECO_SIGNATURES)/src.sha: $(ECO_PATCHES) $(RTL_FILES) $(wildcard rtl/models/*.sv) tb/crepe_hse_tb.sv FORCE
	$(call signature)

$(ECO_SRC)/applied: $(ECO_SIGNATURES)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cp $< $@

$(ECO_RTL): $(ECO_SRC)/applied ;

# Synthesis of the patched RTL with the frozen settings
# Its signature holds the patched RTL alone, so a change of the bench patch
# does not synthesize again.
$(ECO_SIGNATURES)/synth.sha: $(ECO_RTL) flow/config.mk flow/synth.tcl constraints/crepe_hse_flow.sdc FORCE
	$(call signature,$(shell yosys -V))

$(ECO_DESIGN_DIR)/1_synth.v: private ORFS_WORK = $(ECO_DIR)/orfs
$(ECO_DESIGN_DIR)/1_synth.v: private RTL_FILES := $(ECO_RTL)
$(ECO_DESIGN_DIR)/1_synth.v: private DESIGN_DIR = $(ECO_DESIGN_DIR)
$(ECO_DESIGN_DIR)/1_synth.v: $(ECO_SIGNATURES)/synth.sha
	mkdir -p $(ECO_DESIGN_DIR)/logs $(ECO_DESIGN_DIR)/reports
	$(call timed_as,eco_synth) $(ORFS) do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULT)/1_2_yosys.v $@
