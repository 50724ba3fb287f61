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

# The ECO on the routed database (flow/eco.tcl, then the clock sink moves of
# flow/eco_clock.tcl) runs once for each routed database and each version of
# its scripts: scripts/stages.py clears its stamp and output when either
# changes. Its database takes the place of the flow's routed one, which the
# final stage reads.
ECO_DATABASE := $(RESULTS)/5_4_eco.odb

eco: route
	if [ -f $(WORK)/stamps/eco.sha ] && [ -s $(ECO_DATABASE) ]; then \
		echo "stage eco: kept"; \
	else \
		rm -f $(ECO_DATABASE) && \
		$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
		test -s $(ECO_DATABASE) && \
		$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_5_eco_clock && \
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

# Revision A1 is built beside A0's checks, from A0's final database (made
# by this target's prerequisite, so the background build leaves A0's stages
# alone), with its output in build/a1.log, which is printed once A0's checks
# are done; A1 is judged after them. A0's checks run even when A1 cannot be
# built. Beside A0's sign-off (about 6 GB), A1's ECO stage takes about 10 GB.
A1_LOG := build/a1.log

signoff: final
	status=0; \
	rm -f $(A1_LOG) $(A1_LOG).status; \
	( ( $(MAKE) --no-print-directory a1_sources && $(MAKE) --no-print-directory a1_stamp && \
		$(MAKE) --no-print-directory a1_build ) >$(A1_LOG) 2>&1; \
		echo $$? >$(A1_LOG).status ) & a1_build=$$!; \
	signoff run signoff/rmac.toml --record --out build/signoff/rmac || status=1; \
	openroad -python scripts/check_floorplan.py $(FINAL) flow/config.mk final || status=1; \
	openroad -python scripts/check_spares.py $(FINAL) || status=1; \
	openroad -exit -no_splash -db $(FINAL) scripts/check_vt.tcl || status=1; \
	python3 scripts/scan_shift.py $(FINAL_NETLIST) --work build/gatesim/scan_shift || status=1; \
	python3 scripts/reset_x.py $(FINAL_NETLIST) --work build/gatesim/reset_x || status=1; \
	wait $$a1_build; \
	echo "Revision A1 build, from $(A1_LOG):"; cat $(A1_LOG); \
	if [ "$$(cat $(A1_LOG).status 2>/dev/null)" = 0 ]; then \
		$(MAKE) --no-print-directory signoff_a1 || status=1; \
	else \
		echo "FAIL revision A1 was not built"; status=1; \
	fi; \
	exit $$status

# A1's checks: sign-off, the same project scripts as A0 (spares without the
# ones that the ECO took), the XOR of the non-routing layers against A0 and
# the spare gates that each change used.
signoff_a1:
	status=0; \
	signoff run signoff/rmac_a1.toml --record --out build/signoff/rmac_a1 || status=1; \
	openroad -python scripts/check_floorplan.py $(A1_FINAL) flow/config.mk final || status=1; \
	openroad -python scripts/check_spares.py $(A1_FINAL) --used $(A1_SPARES) || status=1; \
	openroad -exit -no_splash -db $(A1_FINAL) scripts/check_vt.tcl || status=1; \
	python3 scripts/scan_shift.py $(A1_FINAL_NETLIST) --work build/gatesim/a1_scan_shift || status=1; \
	python3 scripts/reset_x.py $(A1_FINAL_NETLIST) --work build/gatesim/a1_reset_x || status=1; \
	$(PYTHON_EXE) scripts/xor_layers.py $(RESULTS)/6_final.gds $(A1_RESULTS)/6_final.gds || status=1; \
	python3 scripts/count_a1_spares.py $(FINAL_NETLIST) $(A1_FINAL_NETLIST) || status=1; \
	exit $$status

# REVISION A1
# A metal-only ECO of A0's final database, in a flow work folder of its own.
# Its sources are A0's with the patches of eco/ applied to a copy. That copy's
# RTL is synthesized with A0's settings (config.mk takes VERILOG_FILES from
# the command line) only as the reference of A1's equivalence proof; the
# layout is A0's, changed by eco/a1_stage.tcl and finished by the flow's own
# final stage and GDS.
A1_WORK := build/a1
A1_SOURCES := $(A1_WORK)/src
A1_RESULTS := $(A1_WORK)/results/asap7/rmac/base
A1_FINAL := $(A1_RESULTS)/6_final.odb
A1_FINAL_NETLIST := $(A1_RESULTS)/6_final.v
A1_SPARES := $(A1_RESULTS)/5_4_eco_spares.txt
A1_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(A1_WORK) NUM_CORES=$(CORES) \
	VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(A1_SOURCES)/rtl/*.sv))"
# The ECO's procedures; a copy elsewhere can be named for a trial.
A1_REWIRE_TCL ?= $(CURDIR)/eco/a1_rewire.tcl
A1_ROUTE_TCL ?= $(CURDIR)/eco/eco_route.tcl

.PHONY: a1 a1_sources a1_build signoff_a1

# The patches are applied to an empty folder each time. The previous copy is
# kept where the new one equals it, so that its dates do not start another
# synthesis.
a1_sources:
	rm -rf $(A1_WORK)/src.new
	eco/apply.sh $(A1_WORK)/src.new
	if diff -r -q $(A1_WORK)/src.new $(A1_SOURCES) >/dev/null 2>&1; then \
		rm -rf $(A1_WORK)/src.new; \
	else \
		rm -rf $(A1_SOURCES) && mv $(A1_WORK)/src.new $(A1_SOURCES); \
	fi

# A second make reads the copy's file list once the copy exists.
a1: final a1_sources
	$(MAKE) --no-print-directory a1_stamp
	$(MAKE) --no-print-directory a1_build

# A1's ECO stage runs again when the content of its inputs changes, not their
# dates: every make gives A0's final database a new date (scripts/stages.py
# keeps a stage by its inputs' content and renews its outputs' dates). The
# stamp holds the inputs' digests and is written only when they differ.
A1_ECO_INPUTS = $(FINAL) $(RESULTS)/6_final.sdc eco/a1_stage.tcl $(A1_REWIRE_TCL) $(A1_ROUTE_TCL) \
	$(addprefix $(dir $(A1_ROUTE_TCL)),held_prepare.tcl held_route.tcl held_check.tcl wire_shapes.tcl)
A1_ECO_STAMP := $(A1_WORK)/stamps/eco.sha

.PHONY: a1_stamp
a1_stamp:
	mkdir -p $(dir $(A1_ECO_STAMP))
	sha256sum $(A1_ECO_INPUTS) >$(A1_ECO_STAMP).new
	if cmp -s $(A1_ECO_STAMP).new $(A1_ECO_STAMP); then \
		rm $(A1_ECO_STAMP).new; echo "A1 ECO stage: inputs unchanged"; \
	else \
		mv $(A1_ECO_STAMP).new $(A1_ECO_STAMP); echo "A1 ECO stage: inputs changed or never built"; \
	fi

a1_build: $(A1_RESULTS)/1_2_yosys.v $(A1_FINAL) $(A1_RESULTS)/6_final.gds

# The flow tracks the RTL's dates but not its own settings, so synthesis is
# cleared here when either changed.
$(A1_RESULTS)/1_2_yosys.v: $(wildcard $(A1_SOURCES)/rtl/*.sv) flow/config.mk constraints/rmac.sdc
	test -n "$(wildcard $(A1_SOURCES)/rtl/*.sv)"
	rm -f $(A1_RESULTS)/1_* $(A1_RESULTS)/clock_period.txt
	$(A1_FLOW) $(CURDIR)/$@
	test -s $@

# ECO stage on A0's final database. It writes A1's database, which takes the
# place of the routed one in A1's work folder, and the spares it used.
$(A1_RESULTS)/5_route.odb: $(A1_ECO_STAMP)
	rm -f $(A1_RESULTS)/5_4_eco.odb $(A1_SPARES)
	A1_START=$(CURDIR)/$(FINAL) A1_SPARES=$(CURDIR)/$(A1_SPARES) A1_REWIRE_TCL=$(A1_REWIRE_TCL) \
		A1_ROUTE_TCL=$(A1_ROUTE_TCL) $(A1_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/a1_stage.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(A1_RESULTS)/5_4_eco.odb
	test -s $(A1_SPARES)
	cp $(RESULTS)/6_final.sdc $(A1_RESULTS)/5_route.sdc
	cp $(A1_RESULTS)/5_4_eco.odb $@

# The flow's own steps, called by name: its file rules would otherwise ask for
# the earlier stages, which A1 does not have.
$(A1_FINAL): $(A1_RESULTS)/5_route.odb
	rm -f $(A1_RESULTS)/6_*
	$(A1_FLOW) do-finish
	test -s $@
	test -s $(A1_FINAL_NETLIST)

$(A1_FINAL_NETLIST): $(A1_FINAL)
	test -s $@

$(A1_RESULTS)/6_final.gds: $(A1_FINAL)
	$(A1_FLOW) do-gds
	test -s $@

# HAND-OFF VIEWS
# Each Liberty corner is written in an openroad session of its own, from the
# functional mode of an SDC without set_driving_cell: with several corners
# loaded the fast model gets the slow clock-to-output, and a driving cell on
# the clock port is counted into every arc of the model.
# Both revisions get the same views, A0's in build/views and A1's in
# build/views/a1, and each view is read back once by a tool that uses it:
# LEF and Liberty by OpenROAD into an empty design, the netlist with its SPEF
# and each mode's SDC by OpenSTA, and the GDS by KLayout.
VIEWS := build/views
A1_VIEWS := $(VIEWS)/a1
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
view_files = $(addprefix $(1)/rmac,.gds .lef .v .spef) \
	$(foreach corner,$(VIEW_CORNERS),$(1)/rmac_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(1)/rmac_$(mode).sdc) \
	$(addprefix $(1)/read/,lef_lib.log gds.log $(foreach mode,$(VIEW_MODES),sta_$(mode).log))
VIEW_FILES := $(call view_files,$(VIEWS))
A1_VIEW_FILES := $(call view_files,$(A1_VIEWS))

.PHONY: views

views: final a1
	$(MAKE) --no-print-directory $(VIEW_FILES) $(A1_VIEW_FILES)

# The rules of one revision's views: $(1) the views folder, $(2) the flow's
# results folder, $(3) the name of the variable that runs the flow.
define view_rules
$(1)/rmac.gds: $(2)/6_final.gds
	mkdir -p $(1)
	cp $$< $$@.tmp
	test -s $$@.tmp
	mv $$@.tmp $$@

# The flow writes its netlist from the final database, without physical-only
# cells, in the step that writes that database.
$(1)/rmac.v: $(2)/6_final.v $(2)/6_final.odb
	mkdir -p $(1)
	test ! $(2)/6_final.odb -nt $$< || { echo "$$< is older than $(2)/6_final.odb"; exit 1; }
	cp $$< $$@.tmp
	test -s $$@.tmp
	mv $$@.tmp $$@

$(1)/rmac.lef: $(2)/6_final.odb scripts/views_lef.tcl
	mkdir -p $(1)
	VIEWS_DATABASE=$(CURDIR)/$(2)/6_final.odb VIEWS_DIR=$(CURDIR)/$(1) $$($(3)) run \
		RUN_SCRIPT=$(CURDIR)/scripts/views_lef.tcl RUN_LOG_NAME_STEM=views_lef || { rm -f $$@; exit 1; }

# The flow's own extraction is taken when it is newer than the final
# database, as it is after a full run.
$(1)/rmac.spef: $(2)/6_final.odb scripts/views_spef.tcl
	mkdir -p $(1)
	if [ -s $(2)/6_final.spef ] && [ ! $(2)/6_final.odb -nt $(2)/6_final.spef ]; then \
		cp $(2)/6_final.spef $$@; \
	else \
		VIEWS_DATABASE=$(CURDIR)/$(2)/6_final.odb VIEWS_DIR=$(CURDIR)/$(1) $$($(3)) run \
			RUN_SCRIPT=$(CURDIR)/scripts/views_spef.tcl RUN_LOG_NAME_STEM=views_spef; \
	fi || { rm -f $$@; exit 1; }
	test -s $$@

$(1)/rmac_model.sdc: constraints/rmac.sdc
	mkdir -p $(1)
	grep -q '^set_driving_cell ' $$<
	! grep -q '^set_driving_cell .*\\$$$$' $$<
	grep -v '^set_driving_cell ' $$< >$$@.tmp
	! grep -q 'set_driving_cell' $$@.tmp
	mv $$@.tmp $$@

$(1)/rmac_%.lib: $(2)/6_final.odb $(1)/rmac.spef $(1)/rmac_model.sdc scripts/views_lib.tcl
	VIEWS_CORNER=$$* VIEWS_SPEF=$(CURDIR)/$(1)/rmac.spef VIEWS_SDC=$(CURDIR)/$(1)/rmac_model.sdc SIGNOFF_MODE=func \
		VIEWS_DATABASE=$(CURDIR)/$(2)/6_final.odb VIEWS_DIR=$(CURDIR)/$(1) $$($(3)) run \
		RUN_SCRIPT=$(CURDIR)/scripts/views_lib.tcl RUN_LOG_NAME_STEM=views_lib_$$* || { rm -f $$@; exit 1; }

$(foreach mode,$(VIEW_MODES),$(1)/rmac_$(mode).sdc): $(1)/rmac_%.sdc: \
		$(2)/6_final.odb $(1)/rmac.spef constraints/rmac.sdc scripts/views_sdc.tcl
	VIEWS_SPEF=$(CURDIR)/$(1)/rmac.spef VIEWS_SDC=$(CURDIR)/constraints/rmac.sdc SIGNOFF_MODE=$$* \
		VIEWS_DATABASE=$(CURDIR)/$(2)/6_final.odb VIEWS_DIR=$(CURDIR)/$(1) $$($(3)) run \
		RUN_SCRIPT=$(CURDIR)/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$* || { rm -f $$@; exit 1; }

# READ BACK
# A log is kept only when its read passed.
$(1)/read/lef_lib.log: $(1)/rmac.lef $(foreach corner,$(VIEW_CORNERS),$(1)/rmac_$(corner).lib) scripts/views_read.tcl
	mkdir -p $(1)/read
	VIEWS_DIR=$(CURDIR)/$(1) VIEWS_CORNERS="$(VIEW_CORNERS)" $$($(3)) run \
		RUN_SCRIPT=$(CURDIR)/scripts/views_read.tcl RUN_LOG_NAME_STEM=views_read >$$@.tmp 2>&1 \
		|| { cat $$@.tmp; exit 1; }
	! grep -E '^\[(WARNING|ERROR)' $$@.tmp
	mv $$@.tmp $$@

$(1)/read/sta_%.log: $(1)/rmac.v $(1)/rmac.spef $(1)/rmac_%.sdc scripts/views_read_sta.tcl
	mkdir -p $(1)/read
	VIEWS_DIR=$(CURDIR)/$(1) VIEWS_MODE=$$* $$($(3)) run \
		RUN_SCRIPT=$(CURDIR)/scripts/views_read_sta.tcl RUN_LOG_NAME_STEM=views_read_sta_$$* >$$@.tmp 2>&1 \
		|| { cat $$@.tmp; exit 1; }
	grep -q '^views: kit libraries read' $$@.tmp
	! sed -n '/^views: kit libraries read/,$$$$p' $$@.tmp | grep -E '^\[(WARNING|ERROR)'
	mv $$@.tmp $$@

$(1)/read/gds.log: $(1)/rmac.gds $(1)/rmac.lef scripts/views_read_gds.py
	mkdir -p $(1)/read
	$$(PYTHON_EXE) scripts/views_read_gds.py $(1)/rmac.gds $(1)/rmac.lef >$$@.tmp 2>&1 || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef

$(eval $(call view_rules,$(VIEWS),$(RESULTS),FLOW))
$(eval $(call view_rules,$(A1_VIEWS),$(A1_RESULTS),A1_FLOW))

ci:
	.ci/run

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(WORK)/stamps
