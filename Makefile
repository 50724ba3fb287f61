# Heaven-RMAC build: RTL to GDS with OpenROAD-flow-scripts, sign-off, and hand-off views.

CORES ?= 8
WORK ?= build/rmac
RESULTS := $(WORK)/results/asap7/rmac/base
# The flow's own makefile makes some files as side effects, so it runs
# serially even when this one runs under -j.
FLOW := $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(CORES)
STAGES := python3 scripts/stages.py

.PHONY: all synth floorplan global_place place cts route eco final signoff test ci model clean \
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

# The ECO on the routed database (flow/eco.tcl) runs once for each routed
# database and each version of its script: scripts/stages.py clears its stamp
# and output when either changes. Its database takes the place of the flow's
# routed one, which the final stage reads.
ECO_DATABASE := $(RESULTS)/5_4_eco.odb

eco: route
	if [ -f $(WORK)/stamps/eco.sha ] && [ -s $(ECO_DATABASE) ]; then \
		echo "stage eco: kept"; \
	else \
		rm -f $(ECO_DATABASE) && \
		$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
		test -s $(ECO_DATABASE) && \
		cp $(ECO_DATABASE) $(RESULTS)/5_route.odb; \
	fi
	$(STAGES) record $(WORK) eco

final: eco
	$(FLOW) finish
	$(STAGES) record $(WORK) final

# CONTINUOUS INTEGRATION
# Under make -j3 the sign-off groups run beside synthesis, and the checks of
# the placed database beside each other. Mutants are in the list because the
# testbench passes.
SIGNOFF_CI_CHECKS = lock,design,bench,mutants,coverage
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
# The run writes its figures to runs/signoff.csv (--record), which is
# committed with the run's record; the record check compares later runs
# with it.
# The SDC sets no set_max_transition -clock_path, so there is no clock slew
# limit of the project's own to measure; sign-off judges clock pin slew.
FINAL := $(RESULTS)/6_final.odb
FINAL_NETLIST := $(RESULTS)/6_final.v

signoff: final
	status=0; \
	signoff run signoff/rmac.toml --record --out build/signoff/rmac || status=1; \
	openroad -python scripts/check_floorplan.py $(FINAL) flow/config.mk final || status=1; \
	openroad -python scripts/check_spares.py $(FINAL) || status=1; \
	openroad -exit -no_splash -db $(FINAL) scripts/check_vt.tcl || status=1; \
	python3 scripts/scan_shift.py $(FINAL_NETLIST) --work build/gatesim/scan_shift || status=1; \
	python3 scripts/reset_x.py $(FINAL_NETLIST) --work build/gatesim/reset_x || status=1; \
	exit $$status

# HAND-OFF VIEWS
# Each Liberty corner is written in an openroad session of its own, from the
# functional mode of an SDC without set_driving_cell: with several corners
# loaded the fast model gets the slow clock-to-output, and a driving cell on
# the clock port is counted into every arc of the model.
VIEWS := build/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS)/rmac,.gds .lef .v .spef) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rmac_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/rmac_$(mode).sdc)
VIEW_RUN = VIEWS_DATABASE=$(CURDIR)/$(FINAL) VIEWS_DIR=$(CURDIR)/$(VIEWS) $(FLOW) run

.PHONY: views

views: final
	$(MAKE) --no-print-directory $(VIEW_FILES)

$(VIEWS)/rmac.gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@.tmp
	test -s $@.tmp
	mv $@.tmp $@

# The flow writes its netlist from the final database, without physical-only
# cells, in the step that writes that database.
$(VIEWS)/rmac.v: $(RESULTS)/6_final.v $(FINAL)
	mkdir -p $(VIEWS)
	test ! $(FINAL) -nt $< || { echo "$< is older than $(FINAL)"; exit 1; }
	cp $< $@.tmp
	test -s $@.tmp
	mv $@.tmp $@

$(VIEWS)/rmac.lef: $(FINAL) scripts/views_lef.tcl
	mkdir -p $(VIEWS)
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_lef.tcl RUN_LOG_NAME_STEM=views_lef || { rm -f $@; exit 1; }

# The flow's own extraction is taken when it is newer than the final
# database, as it is after a full run.
$(VIEWS)/rmac.spef: $(FINAL) scripts/views_spef.tcl
	mkdir -p $(VIEWS)
	if [ -s $(RESULTS)/6_final.spef ] && [ ! $(FINAL) -nt $(RESULTS)/6_final.spef ]; then \
		cp $(RESULTS)/6_final.spef $@; \
	else \
		$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_spef.tcl RUN_LOG_NAME_STEM=views_spef; \
	fi || { rm -f $@; exit 1; }
	test -s $@

$(VIEWS)/rmac_model.sdc: constraints/rmac.sdc
	mkdir -p $(VIEWS)
	grep -q '^set_driving_cell ' $<
	! grep -q '^set_driving_cell .*\\$$' $<
	grep -v '^set_driving_cell ' $< >$@.tmp
	! grep -q 'set_driving_cell' $@.tmp
	mv $@.tmp $@

$(VIEWS)/rmac_%.lib: $(FINAL) $(VIEWS)/rmac.spef $(VIEWS)/rmac_model.sdc scripts/views_lib.tcl
	VIEWS_CORNER=$* VIEWS_SPEF=$(CURDIR)/$(VIEWS)/rmac.spef VIEWS_SDC=$(CURDIR)/$(VIEWS)/rmac_model.sdc \
		SIGNOFF_MODE=func $(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_lib.tcl \
		RUN_LOG_NAME_STEM=views_lib_$* || { rm -f $@; exit 1; }

$(foreach mode,$(VIEW_MODES),$(VIEWS)/rmac_$(mode).sdc): $(VIEWS)/rmac_%.sdc: \
		$(FINAL) $(VIEWS)/rmac.spef constraints/rmac.sdc scripts/views_sdc.tcl
	VIEWS_SPEF=$(CURDIR)/$(VIEWS)/rmac.spef VIEWS_SDC=$(CURDIR)/constraints/rmac.sdc SIGNOFF_MODE=$* \
		$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* || { rm -f $@; exit 1; }

ci:
	.ci/run

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(WORK)/stamps
