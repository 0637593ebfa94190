# Run from the project root, like the rest of the flow. Stage databases keep
# the root Makefile's spelling of $(BUILD), so make sees one target per file.
BACKEND_DIR ?= $(or $(BUILD),build/flow)
BACKEND_SDC ?= $(or $(SDC_FUNC),constraints/dvf_func.sdc)
BACKEND_SHIFT_SDC ?= $(or $(SDC_SHIFT),constraints/dvf_shift.sdc)
BACKEND_THREADS := $(THREADS)
BACKEND_OPENROAD = BUILD=$(BACKEND_DIR) SDC=$(BACKEND_SDC) \
  /usr/bin/time -f 'Elapsed %e s, peak %M kB' openroad -no_init -threads $(BACKEND_THREADS) -exit

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, not their dates. Each
# .inputs file holds their hashes and is rewritten only when one differs, so
# its date moves only then.
backend_common = flow/setup.tcl $(BACKEND_SDC)
scan_stitch_inputs = $(BACKEND_DIR)/place.odb flow/scan_stitch.tcl $(backend_common)
cts_inputs = $(BACKEND_DIR)/scan_stitch.odb flow/cts.tcl flow/clock_slew.tcl $(backend_common)
groute_inputs = $(BACKEND_DIR)/cts.odb flow/groute.tcl flow/clock_slew.tcl $(backend_common)
route_inputs = $(BACKEND_DIR)/groute.odb flow/route.tcl $(backend_common)
eco_inputs = $(BACKEND_DIR)/route.odb $(BACKEND_DIR)/route.spef flow/eco.sh flow/eco.tcl flow/eco_route_round.tcl \
  flow/eco_drc_check.tcl flow/eco_plain_route.tcl flow/eco_timing.tcl flow/clock_slew.tcl flow/eco_route.tcl \
  $(backend_common)
finish_inputs = $(BACKEND_DIR)/eco.odb flow/finish.tcl flow/supply_stacks.tcl flow/layout_image.py $(backend_common)

.PHONY: backend-force
backend-force:

backend_stages = scan_stitch cts groute route eco finish
$(foreach stage,$(backend_stages),$(BACKEND_DIR)/$(stage).inputs): $(BACKEND_DIR)/%.inputs: backend-force
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) | cut -d ' ' -f 1 >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(BACKEND_DIR)/scan_stitch.inputs: $(scan_stitch_inputs)
$(BACKEND_DIR)/cts.inputs: $(cts_inputs)
$(BACKEND_DIR)/groute.inputs: $(groute_inputs)
$(BACKEND_DIR)/route.inputs: $(route_inputs)
$(BACKEND_DIR)/eco.inputs: $(eco_inputs)
$(BACKEND_DIR)/finish.inputs: $(finish_inputs)

# STAGES
backend_run = $(BACKEND_OPENROAD) flow/$(or $(2),$(1)).tcl >$(BACKEND_DIR)/$(1).log 2>&1 \
  || { tail -n 20 $(BACKEND_DIR)/$(1).log; exit 1; }

$(BACKEND_DIR)/scan_stitch.odb $(BACKEND_DIR)/scan_chains.tsv &: $(BACKEND_DIR)/scan_stitch.inputs
	$(call backend_run,scan_stitch)
	@grep -E '^(Chain|Elapsed)' $(BACKEND_DIR)/scan_stitch.log

$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.inputs
	$(call backend_run,cts)
	@grep -E '^(worst slack|tns|Elapsed)' $(BACKEND_DIR)/cts.log

$(BACKEND_DIR)/groute.odb: $(BACKEND_DIR)/groute.inputs
	$(call backend_run,groute)
	@grep -E '^(worst slack|tns|Elapsed)' $(BACKEND_DIR)/groute.log | tail -n 5

$(BACKEND_DIR)/route.odb $(BACKEND_DIR)/route.spef &: $(BACKEND_DIR)/route.inputs
	$(call backend_run,route)
	@grep -E 'Number of violations|^(worst slack|tns|Elapsed)' $(BACKEND_DIR)/route.log | tail -n 6

$(BACKEND_DIR)/eco.odb: $(BACKEND_DIR)/eco.inputs
	BUILD=$(BACKEND_DIR) SDC=$(BACKEND_SDC) THREADS=$(BACKEND_THREADS) sh flow/eco.sh

$(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.v $(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.gds \
  $(BACKEND_DIR)/final.spef &: $(BACKEND_DIR)/finish.inputs
	$(call backend_run,finish)
	@grep -E '^(Wrote|worst slack|Elapsed)' $(BACKEND_DIR)/finish.log

scan-stitch: $(BACKEND_DIR)/scan_stitch.odb
cts: $(BACKEND_DIR)/cts.odb
groute: $(BACKEND_DIR)/groute.odb
route: $(BACKEND_DIR)/route.odb
eco: $(BACKEND_DIR)/eco.odb
finish: $(BACKEND_DIR)/final.odb

# CHECKS
# Every check runs on the final layout, and each one fails when it cannot run.
backend_check = BUILD=$(BACKEND_DIR) SDC=$(BACKEND_SDC) DB=$(BACKEND_DIR)/final.odb \
  SPEF=$(BACKEND_DIR)/final.spef CHAINS=$(BACKEND_DIR)/scan_chains.tsv \
  openroad -no_init -threads $(BACKEND_THREADS) -exit checks/$(1).tcl

.PHONY: checks check-flop-fanout check-vt-mix check-clock-report check-layers check-scan-chains \
  check-scan-shift checks-demo clone-table
checks: check-flop-fanout check-vt-mix check-clock-report check-layers check-scan-chains check-scan-shift \
  clone-table

# The fanout check also writes every flop's sinks and slack at SS, from which
# the cloned registers' record takes the worst copy of each register.
check-flop-fanout: $(BACKEND_DIR)/final.odb
	@mkdir -p $(BACKEND_DIR)/checks
	FANOUT_TABLE=$(BACKEND_DIR)/checks/fanout_table.tsv $(call backend_check,flop_fanout)

clone-table: check-flop-fanout
	python3 flow/clone_table.py $(BACKEND_DIR)/checks/fanout_table.tsv flow/cloned_registers.tsv \
	  >$(BACKEND_DIR)/checks/cloned_registers.rst
	@cat $(BACKEND_DIR)/checks/cloned_registers.rst

check-vt-mix: $(BACKEND_DIR)/final.odb
	$(call backend_check,vt_mix)

# The clock report reads each mode with its own SDC.
check-clock-report: $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.spef
	MODE=func $(call backend_check,clock_report)
	MODE=shift $(subst SDC=$(BACKEND_SDC),SDC=$(BACKEND_SHIFT_SDC),$(call backend_check,clock_report))

check-layers: $(BACKEND_DIR)/final.odb
	$(call backend_check,layers)

check-scan-chains: $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/scan_chains.tsv
	$(call backend_check,scan_chains)

check-scan-shift: $(BACKEND_DIR)/final.v $(BACKEND_DIR)/scan_chains.tsv
	checks/scan_shift.sh $(BACKEND_DIR)/final.v $(BACKEND_DIR)/scan_chains.tsv $(BACKEND_DIR)/checks/scan_shift

# Each check is shown to fail on a broken copy of the final layout and on a
# missing input.
checks-demo: $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.spef $(BACKEND_DIR)/final.v $(BACKEND_DIR)/scan_chains.tsv
	BUILD=$(BACKEND_DIR) SDC=$(BACKEND_SDC) checks/demo_failures.sh $(BACKEND_DIR) $(BACKEND_DIR)/checks/demo

# VIEWS FOR THE CHIP TOP
# Abstract LEF and one Liberty view a corner, each corner in its own session.
views_inputs = $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.spef flow/views.tcl $(BACKEND_SDC)
$(BACKEND_DIR)/views.inputs: backend-force $(views_inputs)
	@sha256sum $(views_inputs) | cut -d ' ' -f 1 >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BACKEND_DIR)/dvf_ss.lib $(BACKEND_DIR)/dvf.lef &: $(BACKEND_DIR)/views.inputs
	VIEW_CORNER=ss $(call backend_run,views_ss,views)

$(BACKEND_DIR)/dvf_ff.lib: $(BACKEND_DIR)/views.inputs
	VIEW_CORNER=ff $(call backend_run,views_ff,views)

.PHONY: views
views: $(BACKEND_DIR)/dvf_ss.lib $(BACKEND_DIR)/dvf_ff.lib $(BACKEND_DIR)/dvf.lef

# SETUP SLACK FROM GLOBAL ROUTE TO ROUTING
# Every endpoint near critical at SS, on the global route stage's estimates
# and on the route stage's extraction. The largest loss between the two sets
# the global route stage's setup margin.
backend_slack = BUILD=$(BACKEND_DIR) SDC=$(BACKEND_SDC) openroad -no_init -threads $(BACKEND_THREADS) \
  -exit flow/endpoint_slack.tcl

.PHONY: slack-loss
slack-loss: $(BACKEND_DIR)/groute.odb $(BACKEND_DIR)/route.odb $(BACKEND_DIR)/route.spef
	@mkdir -p $(BACKEND_DIR)/checks
	DB=$(BACKEND_DIR)/groute.odb OUT=$(BACKEND_DIR)/checks/slack_groute.tsv $(backend_slack) \
	  >$(BACKEND_DIR)/checks/slack_groute.log 2>&1 || { tail -n 20 $(BACKEND_DIR)/checks/slack_groute.log; exit 1; }
	DB=$(BACKEND_DIR)/route.odb SPEF=$(BACKEND_DIR)/route.spef OUT=$(BACKEND_DIR)/checks/slack_route.tsv \
	  $(backend_slack) >$(BACKEND_DIR)/checks/slack_route.log 2>&1 || { tail -n 20 $(BACKEND_DIR)/checks/slack_route.log; exit 1; }
	python3 flow/slack_loss.py $(BACKEND_DIR)/checks/slack_groute.tsv $(BACKEND_DIR)/checks/slack_route.tsv \
	  $(BACKEND_DIR)/checks/slack_loss.tsv
