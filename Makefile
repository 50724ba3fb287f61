# Heaven-RMAC build: RTL to GDS with OpenROAD-flow-scripts, sign-off, and hand-off views.

CORES ?= 8
WORK ?= build/rmac
RESULTS := $(WORK)/results/asap7/rmac/base
# The flow's own makefile makes some files as side effects, so it runs
# serially even when this one runs under -j.
FLOW := $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(CORES)
STAGES := python3 scripts/stages.py

.PHONY: all synth floorplan global_place place cts route final signoff test ci model clean \
	check check_signoff check_placed check_early check_floorplan check_vt

all: final

# FLOW STAGES
synth:
	$(STAGES) check $(WORK)
	$(FLOW) synth
	$(STAGES) record $(WORK) synth

floorplan: synth
	$(FLOW) floorplan
	$(STAGES) record $(WORK) floorplan

# The place stamp is recorded here too: the steps after global placement are
# then rebuilt by the flow's own file dates.
global_place: floorplan
	$(FLOW) $(CURDIR)/$(RESULTS)/3_3_place_gp.odb
	$(STAGES) record $(WORK) place

place: floorplan
	$(FLOW) place
	$(STAGES) record $(WORK) place

cts: place
	$(FLOW) cts
	$(STAGES) record $(WORK) cts

route: cts
	$(FLOW) route
	$(STAGES) record $(WORK) route

final: route
	$(FLOW) finish
	$(STAGES) record $(WORK) final

# CONTINUOUS INTEGRATION
# Under make -j3 the sign-off groups run beside synthesis, and the checks of
# the placed database beside each other. Mutants are in the list because the
# testbench passes.
SIGNOFF_CI_CHECKS = lock,design,bench,mutants
PLACED := $(RESULTS)/3_3_place_gp.odb

check: check_signoff check_placed check_early check_floorplan check_vt

check_signoff:
	signoff run signoff/rmac.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff-ci

# Shift mode is left to sign-off: with scan_en at 1 on their test enable,
# OpenSTA passes no clock edge through the clock gates, so the gated registers
# read as unconstrained.
check_placed: global_place
	for mode in flow func; do \
		SIGNOFF_MODE=$$mode $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl \
			RUN_LOG_NAME_STEM=check_placed_$$mode CHECK_DATABASE=$(CURDIR)/$(PLACED) \
			CHECK_SDC=$(CURDIR)/constraints/rmac.sdc || exit 1; \
	done

check_early: global_place
	signoff run signoff/rmac.toml --early $(PLACED) --out build/signoff-early

check_floorplan: global_place
	openroad -python scripts/check_floorplan.py $(PLACED) flow/config.mk

check_vt: global_place
	openroad -exit -no_splash -db $(PLACED) scripts/check_vt.tcl

# CHECKS
test:
	signoff run signoff/rmac.toml --only lock,design,bench

model:
	$(MAKE) -f model/model.mk model

# SIGN-OFF
# The scan shift simulation, the four-state reset simulation and the clock
# slew measurement are not written yet, so this target stops after the
# project's placement-level scripts with an error rather than pass without them.
FINAL := $(RESULTS)/6_final.odb

signoff: final
	signoff run signoff/rmac.toml --out build/signoff/rmac
	openroad -python scripts/check_floorplan.py $(FINAL) flow/config.mk
	openroad -python scripts/check_spares.py $(FINAL)
	openroad -exit -no_splash -db $(FINAL) scripts/check_vt.tcl
	@echo "missing own checks: scan shift simulation, four-state reset simulation, clock slew"; exit 1

ci:
	.ci/run

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(WORK)/stamps
