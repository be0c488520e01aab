PROJECT_ROOT := $(CURDIR)
BUILD ?= $(PROJECT_ROOT)/build/flow
THREADS ?= 8
VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
# Address randomisation off: the tree step orders some work by memory
# address, so without this one input gave different trees from run to run.
OPENROAD = setarch -R openroad

# Layout sessions
# Even with addresses fixed, the tree follows the process's memory layout,
# which the environment and the lengths of the paths that a session reads
# shift: a build under make -j, as in make signoff, or with the kit or the
# flow scripts at a longer path, gave another tree. So every layout session
# starts from a fixed environment in a link folder whose name has the same
# length on any machine, and reaches through its links everything that
# follows the machine: root (the checkout), build (the build folder), pdk
# (PDK_ROOT), flow (FLOW_HOME) and bin, the only search path, with setarch,
# openroad and klayout as found on the caller's PATH and python, a one-line
# script that runs PYTHON_EXE, so that the interpreter still finds its own
# environment. What stays is where the tools themselves are installed.
PYTHON_EXE ?= python3
SESSION_PYTHON := $(shell command -v $(PYTHON_EXE))
SESSION_TOOLS = setarch openroad klayout
RUN_LINKS := /tmp/otfs_demod_$(shell echo '$(PROJECT_ROOT) $(BUILD) $(PDK_ROOT) $(FLOW_HOME) $(SESSION_PYTHON)' | sha256sum | cut -c1-8)
LINKED_ROOT = $(RUN_LINKS)/root
LINKED_BUILD = $(RUN_LINKS)/build
# A link is replaced only when it points elsewhere, so that sessions started
# side by side under make -j never meet a missing link.
MAKE_LINKS = link() { [ "$$(readlink "$$2")" = "$$1" ] || ln -sfn "$$1" "$$2"; }; \
    test -d '$(PDK_ROOT)/ihp-sg13g2' || { echo "PDK_ROOT '$(PDK_ROOT)' holds no ihp-sg13g2"; exit 1; }; \
    test -d '$(FLOW_HOME)/platforms' || { echo "FLOW_HOME '$(FLOW_HOME)' holds no platforms"; exit 1; }; \
    test -x '$(SESSION_PYTHON)' || { echo "PYTHON_EXE '$(PYTHON_EXE)' not found"; exit 1; }; \
    mkdir -p $(BUILD) $(RUN_LINKS)/bin \
    && link $(PROJECT_ROOT) $(LINKED_ROOT) && link $(BUILD) $(LINKED_BUILD) \
    && link $(PDK_ROOT) $(RUN_LINKS)/pdk && link $(FLOW_HOME) $(RUN_LINKS)/flow \
    && for tool in $(SESSION_TOOLS); do \
           found=$$(command -v $$tool) || { echo "missing tool: $$tool"; exit 1; }; \
           link "$$found" $(RUN_LINKS)/bin/$$tool || exit 1; \
       done \
    && printf '\#!/bin/sh\nexec %s "$$@"\n' '$(SESSION_PYTHON)' > $(RUN_LINKS)/bin/python.$$$$ \
    && chmod +x $(RUN_LINKS)/bin/python.$$$$ && mv -f $(RUN_LINKS)/bin/python.$$$$ $(RUN_LINKS)/bin/python
SESSION_ENV = env -i PATH=$(RUN_LINKS)/bin HOME=$(RUN_LINKS) LANG=C.UTF-8 \
    PDK_ROOT=$(RUN_LINKS)/pdk FLOW_HOME=$(RUN_LINKS)/flow PYTHON_EXE=$(RUN_LINKS)/bin/python
# --record on the run that signs off writes runs/signoff.csv
SIGNOFF_FLAGS ?=
CONFIG = signoff/otfs_demod.toml
ECO_CONFIG = signoff/otfs_demod_eco.toml

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn place stitch cts repair route postroute final \
        eco ci bench function early check-floorplan signoff clean views read-views eco-equiv FORCE

all: place

# Input fingerprints
# A stage runs again when the content of one of its inputs changes, not its
# date. Each .inputs file is rewritten only when the hashes differ.
define fingerprint
$(BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $(BUILD)/logs
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
ORFS_WORK = $(BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/otfs_demod/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
       WORK_HOME=$(ORFS_WORK) PROJECT_ROOT=$(PROJECT_ROOT) \
       VERILOG_FILES="$(VERILOG_FILES)" NUM_CORES=$(THREADS)

$(eval $(call fingerprint,synth,$(VERILOG_FILES) flow/config.mk constraints/otfs_demod_func.sdc,$(VERILOG_FILES)))

# The two steps run as separate calls, because under make -j (as in make
# signoff) ORFS would start the second before the first has written its input.
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(ORFS) clean_synth > /dev/null
	$(ORFS) do-yosys-canonicalize > $(BUILD)/logs/synth_canonicalize.log 2>&1 \
	    || { tail -n 20 $(BUILD)/logs/synth_canonicalize.log; exit 1; }
	$(ORFS) do-yosys > $(BUILD)/logs/synth.log 2>&1 || { tail -n 20 $(BUILD)/logs/synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/otfs_demod/base/synth_stat.txt $(BUILD)/synth_stat.txt

synth: $(BUILD)/synth.v

# Physical stages
# Each stage is one OpenROAD script that reads the database of the stage
# before it and writes its own, so a run restarts at the first stage whose
# inputs changed. Later stages join by adding a line here.
COMMON_INPUTS = flow/common.tcl constraints/otfs_demod_func.sdc constraints/otfs_demod_shift.sdc
STAGE_ENV = $(SESSION_ENV) PROJECT_ROOT=$(LINKED_ROOT) BUILD_DIR=$(LINKED_BUILD) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen
# The base is signed off at 9.09 ns, but placed, clocked and repaired for the
# 115 MHz revision's 8.70 ns, so that the raise is an ECO and not a rebuild.
# The final stage, the views and sign-off keep each revision's own period.
FLOW_PERIOD ?= 8.70
FLOW_ENV = $(STAGE_ENV) CORE_PERIOD=$(FLOW_PERIOD)

# These stages save pictures. Display settings work only with the GUI, which
# runs off screen.
PICTURE_STAGES = route final

define stage
$(eval $(call fingerprint,$(1),$(2) flow/$(1).tcl $(COMMON_INPUTS),threads $(THREADS) period $(FLOW_PERIOD) session $(SESSION_ENV)))
$(BUILD)/$(1).odb: $(BUILD)/$(1).inputs
	$$(MAKE_LINKS)
	cd $(RUN_LINKS) && $(if $(filter $(1),final),$(STAGE_ENV),$(FLOW_ENV)) $(OPENROAD) -exit -no_init -no_splash $(if $(filter $(1),$(PICTURE_STAGES)),-gui) -threads $(THREADS) root/flow/$(1).tcl \
	    > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 20 $(BUILD)/logs/$(1).log; exit 1; }
$(1): $(BUILD)/$(1).odb
endef

$(eval $(call stage,floorplan,$(BUILD)/synth.v))
$(eval $(call stage,scan,$(BUILD)/floorplan.odb))
$(eval $(call stage,pdn,$(BUILD)/scan.odb))
$(eval $(call stage,place,$(BUILD)/pdn.odb))
$(eval $(call stage,stitch,$(BUILD)/place.odb))
$(eval $(call stage,cts,$(BUILD)/stitch.odb))
$(eval $(call stage,repair,$(BUILD)/cts.odb))
$(eval $(call stage,route,$(BUILD)/repair.odb))
$(eval $(call stage,postroute,$(BUILD)/route.odb flow/postroute_round.tcl flow/extract.tcl))
$(eval $(call stage,final,$(BUILD)/postroute.odb flow/extract.tcl))

# The final stage streams the GDS after it writes final.odb
$(BUILD)/final.gds: $(BUILD)/final.odb
	test -s $@

# 115 MHz revision
# Timing ECO rounds on the routed base, in a folder of its own below it.
# The base's own final stage then fills, checks and streams the result.
ECO = $(BUILD)/eco
ECO_ENV = $(STAGE_ENV) ECO_DIR=$(LINKED_BUILD)/eco CORE_PERIOD=8.70

$(eval $(call fingerprint,eco,$(BUILD)/final.odb eco/eco.tcl eco/eco_round.tcl flow/extract.tcl $(COMMON_INPUTS),threads $(THREADS) session $(SESSION_ENV)))
$(ECO)/postroute.odb: $(BUILD)/eco.inputs
	mkdir -p $(ECO)/logs
	rm -f $(ECO)/eco_round*
	$(MAKE_LINKS)
	cd $(RUN_LINKS) && $(ECO_ENV) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) root/eco/eco.tcl \
	    > $(ECO)/logs/eco.log 2>&1 || { tail -n 20 $(ECO)/logs/eco.log; exit 1; }

$(eval $(call fingerprint,eco_final,$(ECO)/postroute.odb flow/final.tcl flow/extract.tcl $(COMMON_INPUTS),threads $(THREADS) session $(SESSION_ENV)))
$(ECO)/final.odb: $(BUILD)/eco_final.inputs
	$(MAKE_LINKS)
	cd $(RUN_LINKS) && $(ECO_ENV) BUILD_DIR=$(LINKED_BUILD)/eco $(OPENROAD) -exit -no_init -no_splash -gui -threads $(THREADS) root/flow/final.tcl \
	    > $(ECO)/logs/final.log 2>&1 || { tail -n 20 $(ECO)/logs/final.log; exit 1; }

$(ECO)/final.gds: $(ECO)/final.odb
	test -s $@

eco: $(ECO)/final.gds

# Hand-off views
# Each revision gets its own folder at its own period. One OpenROAD session
# a corner, since a session with several corners loaded writes the slow
# clock-to-output into the fast model.
VIEW_CORNERS = slow typical fast

define views
$(1)/views/otfs_demod.gds: $(1)/final.gds flow/views.tcl $(COMMON_INPUTS)
	mkdir -p $(1)/views $(1)/logs
	$$(MAKE_LINKS)
	cd $(RUN_LINKS) && for corner in $(VIEW_CORNERS); do \
	    $(STAGE_ENV) $(2) BUILD_DIR=$(3) CORNER=$$$$corner $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) root/flow/views.tcl \
	        > $(1)/logs/views_$$$$corner.log 2>&1 || { tail -n 20 $(1)/logs/views_$$$$corner.log; exit 1; }; \
	done
	cd $(RUN_LINKS) && $(STAGE_ENV) $(2) BUILD_DIR=$(3) CORNER=typical MODE=shift $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) root/flow/views.tcl \
	    > $(1)/logs/views_shift.log 2>&1 || { tail -n 20 $(1)/logs/views_shift.log; exit 1; }
	cp $(1)/final.gds $$@
endef

$(eval $(call views,$(BUILD),,$(LINKED_BUILD)))
$(eval $(call views,$(ECO),CORE_PERIOD=8.70,$(LINKED_BUILD)/eco))

views: $(BUILD)/views/otfs_demod.gds $(ECO)/views/otfs_demod.gds

# The views read back: LEF and GDS, and each port's slack on the flat
# netlist with SPEF against the Liberty model, at the slow and fast corners
READ_CORNERS = slow fast

define read_views
	$(MAKE_LINKS)
	cd $(RUN_LINKS) && for corner in $(READ_CORNERS); do for part in flat model; do \
	    $(STAGE_ENV) $(2) BUILD_DIR=$(3) CORNER=$$corner PART=$$part $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) root/flow/read_views.tcl \
	        > $(1)/logs/read_$${part}_$$corner.log 2>&1 || { tail -n 20 $(1)/logs/read_$${part}_$$corner.log; exit 1; }; \
	done; done
endef

read-views: views
	$(call read_views,$(BUILD),,$(LINKED_BUILD))
	$(call read_views,$(ECO),CORE_PERIOD=8.70,$(LINKED_BUILD)/eco)

# Checks
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff_bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

early: $(BUILD)/place.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/place.odb --out build/signoff_early

check-floorplan: $(BUILD)/place.odb
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py --odb $(BUILD)/place.odb

ci: function property-check place early check-floorplan

# Sign-off
# From a clean checkout this builds every stage to the GDS first. The two
# revisions are judged side by side once their GDS exist, and each run's exit
# code is kept, so that the own checks run even when sign-off fails.
SIGNOFF_JOBS ?= 6

build/signoff.status: $(BUILD)/final.gds
	$(SIGNOFF) run $(CONFIG) -D flow=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff; echo $$? > $@

build/signoff_eco.status: $(ECO)/final.gds
	$(SIGNOFF) run $(ECO_CONFIG) -D flow=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_eco; echo $$? > $@

signoff:
	rm -f build/signoff.status build/signoff_eco.status
	$(MAKE) -j 2 build/signoff.status build/signoff_eco.status
	$(MAKE) views
	status=0; \
	for run in signoff signoff_eco; do \
	    echo "$$run: exit $$(cat build/$$run.status)"; \
	    [ "$$(cat build/$$run.status)" = 0 ] || status=1; \
	done; \
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py --odb $(BUILD)/place.odb || status=1; \
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py --odb $(BUILD)/final.odb --stitched || status=1; \
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py --odb $(ECO)/final.odb --stitched || status=1; \
	scripts/four_state_sim.sh || status=1; \
	scripts/property_check.sh || status=1; \
	scripts/scan_shift_sim.py --odb $(BUILD)/final.odb --chains $(BUILD)/scan_chains.txt --threads 2 || status=1; \
	scripts/scan_shift_sim.py --odb $(ECO)/final.odb --chains $(ECO)/scan_chains.txt --threads 2 || status=1; \
	$(MAKE) eco-equiv || status=1; \
	exit $$status

# Each ECO round's database against the frozen netlist, side by side, each
# into a folder of its own. The delivered database is the last round's and
# is proved by the ECO sign-off itself. Where the first round finds nothing
# to repair, no round database exists and the delivered one is the base's.
eco-equiv: $(ECO)/final.gds
	shopt -s nullglob; status=0; pids=; \
	if [ -z "$$(echo $(ECO)/eco_round*.odb)" ]; then \
	    grep -q '^done {setup 0 hold 0 slew 0 capacitance 0 setup_guard 0}$$' $(ECO)/eco_round1.status \
	        || { echo "eco-equiv: no ECO round databases in $(ECO)"; exit 1; }; \
	    echo "eco-equiv: round 1 found nothing to repair, so only the ECO sign-off's equiv applies"; \
	    exit 0; \
	fi; \
	for odb in $(ECO)/eco_round*.odb; do \
	    round=$$(basename $$odb .odb); \
	    $(SIGNOFF) run $(ECO_CONFIG) --only lock,design,equiv -D flow=$(BUILD) -D round=$$round \
	        --out build/signoff_$$round > build/signoff_$$round.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for odb in $(ECO)/eco_round*.odb; do \
	    round=$$(basename $$odb .odb); echo "$$round: $$(grep -E '^(PASS|FAIL|ERROR) +equiv|^SIGNOFF' build/signoff_$$round.log | tr '\n' ' ')"; \
	    grep -qE '^PASS +equiv' build/signoff_$$round.log || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)

# Own checks
.PHONY: four-state scan-shift property-check

four-state:
	scripts/four_state_sim.sh

scan-shift:
	scripts/scan_shift_sim.py --threads 2

property-check:
	scripts/property_check.sh
