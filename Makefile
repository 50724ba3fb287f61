# Heaven-RMAC build: RTL to GDS with OpenROAD-flow-scripts, sign-off, and hand-off views.

CORES ?= 8
WORK := build/rmac
RESULTS := $(WORK)/results/asap7/rmac/base
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(CORES)
STAGES := python3 scripts/stages.py

.PHONY: all synth floorplan global_place place cts route final views signoff test ci model clean

all: final views

# FLOW STAGES
synth:
	$(STAGES) check $(WORK)
	$(FLOW) synth
	$(STAGES) record $(WORK) synth

floorplan: synth
	$(FLOW) floorplan
	$(STAGES) record $(WORK) floorplan

global_place: floorplan
	$(FLOW) $(CURDIR)/$(RESULTS)/3_3_place_gp.odb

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

# CHECKS
test:
	signoff run signoff/rmac.toml --only lock,design,bench

model:
	$(MAKE) -f model/model.mk model

ci:
	.ci/run

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(WORK)/stamps
