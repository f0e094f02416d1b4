# Functional ECO of releases 1.2 and 1.3

ECO_DIR        = $(abspath $(BUILD_DIR))/eco
ECO_SRC        = $(ECO_DIR)/src
ECO_DESIGN_DIR = $(ECO_DIR)/crepe_hse
ECO_SIGNATURES = $(ECO_DESIGN_DIR)/signatures
ECO_PATCHES    = eco/rtl.patch eco/rtl-1.3.patch eco/tb.patch
ECO_RTL        = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_OPENROAD   = $(call timed_as,$(notdir $@)) openroad -exit -no_init -no_splash -threads $(NUM_CORES)

.PHONY: eco-src eco-synth eco-start eco-logic eco-hold eco-route eco-final eco-views

eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_DESIGN_DIR)/1_synth.v
eco-start: $(ECO_DESIGN_DIR)/start.ok
eco-logic: $(ECO_DESIGN_DIR)/eco_1_logic.odb
eco-hold: $(ECO_DESIGN_DIR)/eco_2_hold.odb
eco-route: $(ECO_DESIGN_DIR)/eco_3_route.odb
eco-final: $(ECO_DESIGN_DIR)/6_final.gds
eco-views: $(ECO_DESIGN_DIR)/views/crepe_hse_slow.lib

# Stage signatures and products, as for the frozen flow
FROZEN_DIR := $(DESIGN_DIR)
$(ECO_SIGNATURES)/%.sha: private SIGNATURES = $(ECO_SIGNATURES)
$(ECO_DESIGN_DIR)/%: private DESIGN_DIR = $(ECO_DESIGN_DIR)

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
$(ECO_DESIGN_DIR)/1_synth.v: $(ECO_SIGNATURES)/synth.sha
	mkdir -p $(ECO_DESIGN_DIR)/logs $(ECO_DESIGN_DIR)/reports
	$(call timed_as,eco_synth) $(ORFS) do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULT)/1_2_yosys.v $@

# Release 1.1's final database
# The ECO starts from the database that the frozen flow rebuilds, so a
# rebuild that differs from the release by a single byte stops here.
$(ECO_DESIGN_DIR)/start.ok: $(DESIGN_DIR)/6_final.odb eco/release-1.1.sha256
	mkdir -p $(ECO_DESIGN_DIR)
	cd $(FROZEN_DIR) && sha256sum --check $(abspath eco/release-1.1.sha256)
	cp eco/release-1.1.sha256 $@

# Cones that differ between the frozen and the patched synthesis
ECO_LEFS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
ECO_LIBS = $(foreach flavour,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_TT_nldm_2*))

$(ECO_SIGNATURES)/cones.sha: $(DESIGN_DIR)/1_synth.v $(DESIGN_DIR)/6_final.v $(ECO_DESIGN_DIR)/1_synth.v eco/cones.py FORCE
	$(call signature)

$(ECO_DESIGN_DIR)/cones.tcl: $(ECO_SIGNATURES)/cones.sha
	set -o pipefail; python3 eco/cones.py --frozen $(FROZEN_DIR)/1_synth.v --patched $(ECO_DESIGN_DIR)/1_synth.v \
	  --placed $(FROZEN_DIR)/6_final.v --lef $(ECO_LEFS) --lib $(ECO_LIBS) --out $@.new | tee $(ECO_DESIGN_DIR)/reports/cones.txt
	mv $@.new $@

# ECO steps on the routed database
# Each step is a session of its own and writes a database for the next.
ECO_STEP_SCRIPTS = eco/functional.tcl flow/setup.tcl constraints/crepe_hse_func.sdc constraints/crepe_hse_shift.sdc

$(ECO_SIGNATURES)/logic.sha: $(ECO_DESIGN_DIR)/start.ok $(ECO_DESIGN_DIR)/cones.tcl $(ECO_STEP_SCRIPTS) FORCE
	$(call signature,$(shell openroad -version))

$(ECO_SIGNATURES)/hold.sha: $(ECO_DESIGN_DIR)/eco_1_logic.odb $(ECO_STEP_SCRIPTS) FORCE
	$(call signature)

$(ECO_SIGNATURES)/shift.sha: $(ECO_DESIGN_DIR)/eco_2_hold.odb $(ECO_STEP_SCRIPTS) FORCE
	$(call signature)

$(ECO_SIGNATURES)/route.sha: $(ECO_DESIGN_DIR)/start.ok $(ECO_DESIGN_DIR)/eco_2_shift.odb eco/route.py FORCE
	$(call signature)

$(ECO_SIGNATURES)/check.sha: $(ECO_DESIGN_DIR)/eco_3_route.odb $(ECO_STEP_SCRIPTS) FORCE
	$(call signature)

$(ECO_SIGNATURES)/finish.sha: $(ECO_DESIGN_DIR)/eco_3_route.odb $(ECO_DESIGN_DIR)/reports/eco_check.txt flow/finish.tcl flow/setup.tcl FORCE
	$(call signature)

ECO_STEP = DESIGN_DIR=$(ECO_DESIGN_DIR) ECO_START=$(FROZEN_DIR)/6_final.odb ECO_STEP=$(1) \
  $(ECO_OPENROAD) -log $(ECO_DESIGN_DIR)/logs/eco_$(1).log eco/functional.tcl || { rm -f $@; exit 1; }

$(ECO_DESIGN_DIR)/eco_1_logic.odb: $(ECO_SIGNATURES)/logic.sha
	$(call ECO_STEP,logic)

$(ECO_DESIGN_DIR)/eco_2_hold.odb: $(ECO_SIGNATURES)/hold.sha
	$(call ECO_STEP,hold)

$(ECO_DESIGN_DIR)/eco_2_shift.odb: $(ECO_SIGNATURES)/shift.sha
	$(call ECO_STEP,shift)

# Route the touched nets with every other net held
# OpenROAD's -log keeps only the first line of a Python script's session, so
# the step's output is copied to its log by tee.
$(ECO_DESIGN_DIR)/eco_3_route.odb: $(ECO_SIGNATURES)/route.sha
	set -o pipefail; DESIGN_DIR=$(ECO_DESIGN_DIR) ECO_START=$(FROZEN_DIR)/6_final.odb NUM_CORES=$(NUM_CORES) \
	  $(ECO_OPENROAD) -python eco/route.py 2>&1 | tee $(ECO_DESIGN_DIR)/logs/eco_route.log || { rm -f $@; exit 1; }

$(ECO_DESIGN_DIR)/reports/eco_check.txt: $(ECO_SIGNATURES)/check.sha
	$(call ECO_STEP,check)

# Fill and write the final views with the frozen finish stage
# The stage reads its input under the name of the frozen flow's last step,
# so the route step's database is linked under that name.
$(ECO_DESIGN_DIR)/6_final.odb: $(ECO_SIGNATURES)/finish.sha
	ln -sf eco_3_route.odb $(ECO_DESIGN_DIR)/5_4_vt_swap.odb
	DESIGN_DIR=$(ECO_DESIGN_DIR) $(ECO_OPENROAD) -log $(ECO_DESIGN_DIR)/logs/eco_finish.log flow/finish.tcl || { rm -f $@; exit 1; }

$(ECO_DESIGN_DIR)/6_final.def $(ECO_DESIGN_DIR)/6_final.v $(ECO_DESIGN_DIR)/6_final.spef: $(ECO_DESIGN_DIR)/6_final.odb

# Stream and views with the frozen flow's rules
# The frozen rules are run with the ECO's folder as the design folder, and
# its final database is taken as made, so that they do not look for the
# frozen flow's earlier stages there.
ECO_FROZEN_RULES = $(MAKE) --no-print-directory -f flow/flow.mk DESIGN_DIR=$(ECO_DESIGN_DIR) -o $(ECO_DESIGN_DIR)/6_final.odb

$(ECO_DESIGN_DIR)/6_final.gds: $(ECO_DESIGN_DIR)/6_final.odb FORCE
	$(ECO_FROZEN_RULES) $@

$(ECO_DESIGN_DIR)/views/crepe_hse_slow.lib: $(ECO_DESIGN_DIR)/6_final.gds FORCE
	$(ECO_FROZEN_RULES) views

# Mutants of release 1.3's change and the proofs of those that survive
# Neither target is part of CI or make signoff. A mutant's build uses its
# whole CPU list, and each bench run and each proof is pinned to one CPU of
# its list, so the list sets the parallel jobs.
MUTANT_CPUS ?= 0-3
PROOF_CPUS  ?= 0-1
MUTANT_DIR   = $(ECO_DIR)/mutants

.PHONY: eco-mutants eco-proofs

eco-mutants: $(ECO_SRC)/applied
	python3 eco/mutants/run_mutants.py --design eco/design.json --source $(ECO_SRC) --out $(MUTANT_DIR) \
	  --cpus $(MUTANT_CPUS) --cells $(PLATFORM_DIR)/verilog/stdcell

eco-proofs: $(ECO_SRC)/applied
	python3 eco/mutants/prove.py --source $(ECO_SRC)/rtl --out $(MUTANT_DIR)/proofs --cpus $(PROOF_CPUS)
