# Jekabpils-STLB build: synthesis through placement of the bank and the top

NUM_THREADS ?= 4
BUILD ?= build
RTL_LIST ?= flow/rtl.f
export FLOW_HOME NUM_THREADS RTL_LIST

YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init -no_splash -threads $(NUM_THREADS)

BANK := $(BUILD)/stlb_bank
TOP := $(BUILD)/stlb
SHELL := /bin/bash
RTL_FILES := $(shell cat $(RTL_LIST) 2>/dev/null)
SETUP := flow/settings.tcl flow/common.tcl flow/checks.tcl
SIGNOFF ?= signoff

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: ci ci-top ci-bank ci-bank-flow ci-top-early reset-check all bank-synth bank-floorplan bank-pdn bank-place bank-abstract \
	top-synth top-floorplan top-pdn top-place check-floorplan bank-check top-check model FORCE

all: top-place

bank-synth: $(BANK)/1_synth.v
bank-floorplan: $(BANK)/2_1_floorplan.odb
bank-pdn: $(BANK)/2_2_pdn.odb
bank-place: $(BANK)/3_place.odb
bank-abstract: $(BANK)/3_place.lef

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-pdn: $(TOP)/2_2_pdn.odb
top-place: $(TOP)/3_place.odb

# Stamps
# A stamp holds the md5 of a stage's inputs and is rewritten only when they change,
# so a stage reruns on new content and never on a new date alone.
# GNU make 4.4 remakes a pattern rule of several targets "due to unknown reasons" when a second of its targets
# is asked for after the first was found up to date. So each rule below names one target of such a rule, and a
# stamp hashes the others through STAMP_EXTRA.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) $(STAMP_EXTRA) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage appends its run time to times.txt beside its outputs
timed = start=$$(date +%s) && $(2) && echo "$(1) $$(($$(date +%s) - start)) s" | tee -a $(@D)/times.txt

$(BUILD)/%/synth.md5: $(RTL_LIST) $(RTL_FILES) flow/synth.tcl flow/settings.tcl FORCE
	$(stamp)

$(BUILD)/%/floorplan.md5: $(BUILD)/%/1_synth.v flow/floorplan.tcl $(SETUP) constraints/%.func.sdc FORCE
	$(stamp)

$(BUILD)/%/pdn.md5: $(BUILD)/%/2_1_floorplan.odb flow/pdn.tcl $(SETUP) FORCE
	$(stamp)

$(BUILD)/%/place.md5: $(BUILD)/%/2_2_pdn.odb flow/place.tcl $(SETUP) constraints/%.func.sdc FORCE
	$(stamp)

$(BUILD)/%/abstract.md5: $(BUILD)/%/3_place.odb flow/abstract.tcl $(SETUP) constraints/%.func.sdc FORCE
	$(stamp)

# The top reads the routed bank's abstract and timing views from its floorplan on
BANK_VIEWS := $(BANK)/6_final.lef
BANK_LIBS := $(BANK)/6_final_slow.lib $(BANK)/6_final_fast.lib
$(TOP)/floorplan.md5 $(TOP)/pdn.md5 $(TOP)/place.md5: $(BANK_VIEWS)
$(TOP)/floorplan.md5 $(TOP)/pdn.md5 $(TOP)/place.md5: private STAMP_EXTRA = $(BANK_LIBS)

# Stages
$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.md5
	@$(call timed,synth,DESIGN=$* BUILD_DIR=$(@D) $(YOSYS) -q -l $(@D)/1_synth.log -c flow/synth.tcl)

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/floorplan.md5
	@$(call timed,floorplan,DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) -log $(@D)/2_1_floorplan.log flow/floorplan.tcl > /dev/null)

$(BUILD)/%/2_2_pdn.odb: $(BUILD)/%/pdn.md5
	@$(call timed,pdn,DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) -log $(@D)/2_2_pdn.log flow/pdn.tcl > /dev/null)

$(BUILD)/%/3_place.odb: $(BUILD)/%/place.md5
	@$(call timed,place,DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) -log $(@D)/3_place.log flow/place.tcl > /dev/null)
	@cat $(@D)/3_place.txt

# Views of the placed bank, for the early sign-off of the top's netlist in CI, where the bank is not routed.
# One session a corner, so that each view keeps its own clock-to-output; sign-off of the top also reads the typical one
$(BANK)/3_place.lef $(BANK)/3_place_slow.lib $(BANK)/3_place_typical.lib $(BANK)/3_place_fast.lib &: $(BANK)/abstract.md5
	@$(call timed,abstract_slow,DESIGN=stlb_bank BUILD_DIR=$(@D) CORNER=slow $(OPENROAD) -log $(@D)/abstract_slow.log flow/abstract.tcl > /dev/null)
	@$(call timed,abstract_typical,DESIGN=stlb_bank BUILD_DIR=$(@D) CORNER=typical $(OPENROAD) -log $(@D)/abstract_typical.log flow/abstract.tcl > /dev/null)
	@$(call timed,abstract_fast,DESIGN=stlb_bank BUILD_DIR=$(@D) CORNER=fast $(OPENROAD) -log $(@D)/abstract_fast.log flow/abstract.tcl > /dev/null)

# Floorplan and scan rules on the placed databases
check-floorplan: bank-check top-check

bank-check: $(BANK)/3_place.odb
	DESIGN=stlb_bank DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

top-check: $(TOP)/3_place.odb
	DESIGN=stlb DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

model:
	model/run.sh

# Four-state reset simulation of the RTL: control outputs known and every
# register at its reset value over APB once both resets have acted
reset-check:
	scripts/reset_x_check.sh

# Continuous integration, the README's test command. The seven parts are
# independent, so make -j runs them side by side.
CI_OUT := $(BUILD)/ci
CI_CHECKS := lock,design,bench,coverage,mutants

ci:
	$(MAKE) -j7 ci-top ci-bank ci-bank-flow ci-top-early apb-bench walk-bench reset-check

ci-top:
	$(SIGNOFF) run signoff/stlb.toml --only $(CI_CHECKS) -j 5 --out $(CI_OUT)/stlb

ci-bank:
	$(SIGNOFF) run signoff/stlb_bank.toml --only $(CI_CHECKS) -j 5 --out $(CI_OUT)/stlb_bank

ci-bank-flow: $(BANK)/3_place.odb
	$(SIGNOFF) run signoff/stlb_bank.toml --early $(BANK)/3_place.odb --out $(CI_OUT)/stlb_bank.early
	$(MAKE) bank-check

ci-top-early: $(TOP)/1_synth.v $(BANK)/3_place.lef
	$(SIGNOFF) run signoff/stlb.toml -D bank_views=3_place --early $(TOP)/1_synth.v --out $(CI_OUT)/stlb.early

include flow/backend.mk

# Sign-off
# Both levels rebuilt to GDS with their hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode),
# then signoff run at each level and the project's own checks. The bank's run needs only the bank, so under
# make -j2 it goes beside the top's flow; the top's run follows it, since its levels check reads the bank's run.
# A failing step does not stop the others; the target fails if any step failed.
SIGNOFF_JOBS ?= 4
BANK_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_FAILED := $(BUILD)/signoff.failed
FLAT_CORNERS := func-SS func-FF shift-SS shift-FF

.PHONY: handoff signoff signoff-bank signoff-top own-checks apb-bench walk-bench flat-timing vt-share final-check

handoff: $(BANK)/6_final.odb $(BANK)/6_final.lef $(TOP)/6_final.odb $(TOP)/6_final.lef
	scripts/handoff.sh $(BUILD) $(BUILD)/handoff

# Top pin order from the final abstract as it stands, without rebuilding it
.PHONY: pin-order
pin-order:
	$(PYTHON_EXE) scripts/pin_order.py $(TOP)/6_final.lef doc/pin_order.rst

# One target of the final stage's rule, which writes the GDS with it (see Stamps)
signoff-bank: $(BANK)/1_synth.v $(BANK)/6_final.odb
	$(SIGNOFF) run signoff/stlb_bank.toml -j $(BANK_SIGNOFF_JOBS) || echo stlb_bank >> $(SIGNOFF_FAILED)

signoff-top: signoff-bank handoff
	$(SIGNOFF) run signoff/stlb.toml -j $(SIGNOFF_JOBS) || echo stlb >> $(SIGNOFF_FAILED)

signoff:
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_FAILED)
	status=0; \
	$(MAKE) -j2 signoff-top || status=1; \
	$(MAKE) -k own-checks || status=1; \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff run failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; status=1; fi; \
	exit $$status

own-checks: bank-scan-check top-scan-check reset-check apb-bench walk-bench flat-timing port-budget vt-share final-check

# Unit bench of the walk unit, which reaches the beat queue's cases that the top's bench cannot: a beat held at
# the head while its ID is issued again
WALK_BENCH := $(BUILD)/walk_bench

walk-bench:
	@mkdir -p $(WALK_BENCH)
	verilator --binary --timing -j 2 -Wno-fatal --top-module stlb_walk_unit_tb --Mdir $(WALK_BENCH) -o stlb_walk_unit_tb \
	  rtl/stlb_pkg.sv $(filter-out rtl/stlb_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard tb/models/*.v) \
	  tests/cases/stlb_walk_unit_tb.sv > $(WALK_BENCH)/build.log 2>&1 || { tail -20 $(WALK_BENCH)/build.log; exit 1; }
	$(WALK_BENCH)/stlb_walk_unit_tb > $(WALK_BENCH)/run.log 2>&1; status=$$?; \
	result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(WALK_BENCH)/run.log); \
	echo "walk unit bench: $${result:-no result}"; \
	grep -q '^[0-9]* passed, 0 failed$$' $(WALK_BENCH)/run.log || { grep -i fail $(WALK_BENCH)/run.log | head -5; exit 1; }; \
	exit $$status

# Unit bench of the APB slave and the registers, which checks the read data's stability at the APB side's capture
# edge (the top's bench cannot see inside the design); three phases of apb_clk against core_clk
APB_BENCH := $(BUILD)/apb_bench
APB_PHASES := 3700 1234 8888

apb-bench:
	@mkdir -p $(APB_BENCH)
	verilator --binary --timing -j 2 -Wno-fatal --top-module apb_csr_tb --Mdir $(APB_BENCH) -o apb_csr_tb \
	  rtl/stlb_sync.sv rtl/stlb_reset_sync.sv rtl/stlb_apb_slave.sv rtl/stlb_csr.sv \
	  tests/cases/stlb_capture_check.sv tests/cases/apb_csr_tb.sv > $(APB_BENCH)/build.log 2>&1 || \
	  { tail -20 $(APB_BENCH)/build.log; exit 1; }
	status=0; \
	for phase in $(APB_PHASES); do \
	  $(APB_BENCH)/apb_csr_tb +apb_phase=$$phase > $(APB_BENCH)/run_$$phase.log 2>&1 || status=1; \
	  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(APB_BENCH)/run_$$phase.log); \
	  echo "APB bench phase $$phase ps: $${result:-no result}"; \
	  grep -q '^[0-9]* passed, 0 failed$$' $(APB_BENCH)/run_$$phase.log || { grep FAIL $(APB_BENCH)/run_$$phase.log | head -5; status=1; }; \
	done; \
	exit $$status

# Flat timing of the top with its four banks, from signoff's netlists and SPEF, in both modes at SS and FF
flat-timing: $(addprefix $(BUILD)/checks/flat_,$(addsuffix .log,$(FLAT_CORNERS)))
# A failing run's log is the report, so make keeps it
.PRECIOUS: $(BUILD)/checks/flat_%.log
$(BUILD)/checks/flat_%.log: FORCE
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) sta -no_init -no_splash -exit scripts/flat_timing.tcl > $@ 2>&1; \
	status=$$?; grep '^FLAT' $@; exit $$status

# Bank port budget by port group and by port on the flat run's inputs, for the specification's partition budgets,
# and the check that the top keeps the bank's budget set on every port (func SS)
.PHONY: port-budget
port-budget: $(addprefix $(BUILD)/checks/budget_,$(addsuffix .log,$(FLAT_CORNERS)))
	python3 scripts/bank_budget.py check $(BUILD)/checks/budget_func-SS.log | grep -v '^BUDGET-CHECK port '; exit $${PIPESTATUS[0]}
$(BUILD)/checks/budget_%.log: FORCE
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) sta -no_init -no_splash -exit scripts/port_budget.tcl > $@ 2>&1; \
	status=$$?; grep '^BUDGET\|FAIL' $@ | grep -v '^BUDGET [a-z]* [A-Z]* port '; grep -q 'DONE$$' $@ && exit $$status || exit 1

# SLVT share of each level's final cells
vt-share:
	DATABASE=$(BANK)/6_final.odb $(OPENROAD) scripts/vt_share.tcl | grep '^VT'; exit $${PIPESTATUS[0]}
	DATABASE=$(TOP)/6_final.odb $(OPENROAD) scripts/vt_share.tcl | grep '^VT'; exit $${PIPESTATUS[0]}

# Instances by cause at every stage of both levels
.PHONY: cell-census
CENSUS_STAGES := 2_2_pdn 3_place 3_scan 4_cts 5_route 6_final
cell-census:
	status=0; \
	for database in $(foreach stage,$(CENSUS_STAGES),$(BANK)/$(stage).odb $(TOP)/$(stage).odb); do \
	  DATABASE=$$database $(OPENROAD) scripts/cell_census.tcl | grep '^CENSUS'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# Floorplan and scan rules, with utilization, on each level's final database
final-check:
	DESIGN=stlb_bank DATABASE=$(BANK)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	DESIGN=stlb DATABASE=$(TOP)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
