SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# SETTINGS
# Every tool runs on exactly eight threads, so that runs repeat.
override THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
DESIGN_JSON ?= design.json
# The outline was frozen with the RTL: 191.16 um from the frozen netlist at
# 54% utilization. Later netlists keep it.
DIE_SIDE ?= 191.16

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(DESIGN_JSON)"))["files"] if not f.startswith("macros/")))' 2>/dev/null)
SDC_FUNC := constraints/dvf_func.sdc
ORFS_WORK := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/dvf/base

# The platform sets DONT_USE_CELLS with '=', so only the command line can lift
# its ban on SDF* and ICG* and add DFFHQx4, which has no scan twin.
ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
  "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*" \
  "VERILOG_FILES=$(abspath $(RTL_FILES))"

OPENROAD := BUILD=$(BUILD) SDC=$(SDC_FUNC) FLOW_HOME=$(FLOW_HOME) DIE_SIDE=$(DIE_SIDE) \
  /usr/bin/time -f 'Elapsed %e s, peak %M kB' openroad -no_init -threads $(THREADS) -exit

.PHONY: all synth floorplan pdn scan scan-stitch cts groute route eco finish place signoff xcheck xcheck-demo check-floorplan-final check-floorplan check-floorplan-demo place-image unit-image \
  bench-reads bench-reads-demo latency-demo bench-enables-demo \
  kit-models sim model clean FORCE
all: place

# STAMPS
# A stage reruns when the hash of its inputs changes, never on file dates alone.
# The stamp file is rewritten only when that hash differs.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum >$@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.inputs: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) is missing or lists none" >&2; exit 1; }
	$(call stamp,$(RTL_FILES) flow/config.mk flow/synth_canonicalize.tcl $(SDC_FUNC),$(FLOW_HOME) $(THREADS))

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(ORFS_MAKE) clean_synth >/dev/null
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tail -n 3
	cp $(ORFS_WORK)/logs/asap7/dvf/base/1_2_yosys.log $(BUILD)/synth.log
	cp $(ORFS_WORK)/reports/asap7/dvf/base/synth_stat.txt $(BUILD)/synth_stat.txt
	checks/vt_mix.sh $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# PHYSICAL STAGES
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v FORCE
	$(call stamp,$< flow/setup.tcl flow/floorplan.tcl $(SDC_FUNC),$(DIE_SIDE))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl >$(BUILD)/floorplan.log 2>&1 || { tail -n 20 $(BUILD)/floorplan.log; exit 1; }
	@grep -E '^(Die side|Elapsed)' $(BUILD)/floorplan.log

$(BUILD)/pdn.inputs: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/pdn.tcl $(SDC_FUNC),)

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(OPENROAD) flow/pdn.tcl >$(BUILD)/pdn.log 2>&1 || { tail -n 20 $(BUILD)/pdn.log; exit 1; }
	@grep -E '^Elapsed|PSM-0040' $(BUILD)/pdn.log

$(BUILD)/scan.inputs: $(BUILD)/pdn.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl,)

$(BUILD)/scan.odb: $(BUILD)/scan.inputs
	$(OPENROAD) flow/scan_swap.tcl >$(BUILD)/scan.log 2>&1 || { tail -n 20 $(BUILD)/scan.log; exit 1; }
	@grep -E '^(Swapped|Elapsed)' $(BUILD)/scan.log

$(BUILD)/place.inputs: $(BUILD)/scan.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/place.tcl $(SDC_FUNC),)

$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(OPENROAD) flow/place.tcl >$(BUILD)/place.log 2>&1 || { tail -n 20 $(BUILD)/place.log; exit 1; }
	@grep -E '^(worst slack|tns|Design area|Vt mix|Elapsed)' $(BUILD)/place.log

# LATER STAGES AND THEIR CHECKS
include flow/backend.mk
include flow/handoff.mk

# CHECKS
check-floorplan: $(BUILD)/place.odb
	BUILD=$(BUILD) openroad -no_init -threads $(THREADS) -exit checks/floorplan_check.tcl

check-floorplan-final: $(BUILD)/final.odb
	ODB=$(BUILD)/final.odb openroad -no_init -threads $(THREADS) -exit checks/floorplan_check.tcl

xcheck:
	FLOW_HOME=$(FLOW_HOME) tb/run_xcheck.sh

# Shows that the four-state check fails when an unknown reaches a control output.
xcheck-demo:
	@if FLOW_HOME=$(FLOW_HOME) tb/run_xcheck.sh +inject_x >build/xcheck-demo.log 2>&1; then \
	  echo "xcheck-demo: the check passed with an injected unknown" >&2; exit 1; \
	else \
	  echo "xcheck-demo: the check failed on the injected unknown as it should"; \
	fi

# Every enabled SRAM read paired with the edge that takes its data, over every
# bench run on the RTL, and the failing cases: broken chip enables, latencies
# expected one cycle late, and sign-off's bench on copies with broken enables.
bench-reads bench-reads-demo latency-demo bench-enables-demo:
	OUT=$(BUILD)/bench-checks FLOW_HOME=$(FLOW_HOME) tb/run_bench_checks.sh $(subst bench-,,$@)

# SIGN-OFF
# Every own check runs even when an earlier one fails, within a target too
# (make -k), and sign-off runs last on the routed layout. The target fails if any of them fails.
SIGNOFF_ARGS ?=
own_checks = checks checks-demo check-floorplan-final check-floorplan-demo xcheck xcheck-demo \
  bench-reads bench-reads-demo latency-demo bench-enables-demo
signoff: $(BUILD)/final.gds views
	@failed=""; \
	for target in $(own_checks); do \
	  $(MAKE) -k --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	signoff run signoff/dvf.toml -D build=$(BUILD) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi; \
	echo "Own checks and sign-off passed"

# Shows that the check fails on a copy of the placed database with one pin moved.
check-floorplan-demo: $(BUILD)/place.odb
	BUILD=$(BUILD) checks/floorplan_check_demo.sh

# PICTURE
# The placed die with cell outlines and macros, without the power grid.
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram7_128x64 fakeram_256x128 fakeram7_256x32,$(PLATFORM_LEF)/$(sram).lef)

place-image: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/place.odb flow/write_def.tcl flow/place_image.py
	BUILD=$(BUILD) openroad -no_init -threads $(THREADS) -exit flow/write_def.tcl >$(BUILD)/place_def.log 2>&1
	klayout -zz -rd def_file=$(BUILD)/place.def -rd "lef_files=$(IMAGE_LEFS)" -rd image=$@ -r flow/place_image.py

# SIMULATION
# The bench and the reference model are wired in here. Until then both targets fail.
SIM_FILES ?=
MODEL_ARGS ?=

kit-models: $(BUILD)/kit/kit_cells_verilator.v

$(BUILD)/kit/kit_cells_verilator.v: flow/kit_models.sh
	FLOW_HOME=$(FLOW_HOME) flow/kit_models.sh $(@D)

sim:
	@echo "sim: no bench is wired into the Makefile yet" >&2; exit 1

model:
	@echo "model: the reference model is not wired into the Makefile yet" >&2; exit 1

clean:
	rm -rf $(BUILD)

# UNIT PICTURE
# The placed cells colored by design unit, from the routed database unless
# UNIT_ODB names another, such as $(BUILD)/place.odb.
UNIT_ODB ?= $(BUILD)/final.odb

unit-image: $(BUILD)/units.png

$(BUILD)/units.png: $(UNIT_ODB) flow/unit_cells.tcl flow/unit_image.py
	BUILD=$(BUILD) ODB=$(UNIT_ODB) openroad -no_init -threads $(THREADS) -exit flow/unit_cells.tcl \
	  >$(BUILD)/unit_cells.log 2>&1 || { tail -n 20 $(BUILD)/unit_cells.log; exit 1; }
	@grep -E '^(Placed|Unassigned) cells' $(BUILD)/unit_cells.log
	klayout -zz -rd tsv=$(BUILD)/unit_cells.tsv -rd image=$@ -r flow/unit_image.py
