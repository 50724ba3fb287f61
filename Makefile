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
# Every check runs even after one fails, and the target fails if any did.
# The SDC sets no set_max_transition -clock_path, so there is no clock slew
# limit of the project's own to measure; sign-off judges clock pin slew.
FINAL := $(RESULTS)/6_final.odb
FINAL_NETLIST := $(RESULTS)/6_final.v

signoff: final
	status=0; \
	signoff run signoff/rmac.toml --out build/signoff/rmac || status=1; \
	openroad -python scripts/check_floorplan.py $(FINAL) flow/config.mk final || status=1; \
	openroad -python scripts/check_spares.py $(FINAL) || status=1; \
	openroad -exit -no_splash -db $(FINAL) scripts/check_vt.tcl || status=1; \
	python3 scripts/scan_shift.py $(FINAL_NETLIST) --work build/gatesim/scan_shift || status=1; \
	python3 scripts/reset_x.py $(FINAL_NETLIST) --work build/gatesim/reset_x || status=1; \
	exit $$status

ci:
	.ci/run

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(WORK)/stamps
