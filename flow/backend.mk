# Jekabpils-STLB back end: scan, clock tree, routing, final database and hand-off views of both levels
# Included by the Makefile, whose stamp and timed definitions it uses.

PYTHON_EXE ?= python3
CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
BACKEND := flow/figures.tcl

.PHONY: bank-scan bank-cts bank-route bank-eco bank-final bank-views bank-scan-check \
	top-scan top-cts top-route top-eco top-final top-views top-scan-check

bank-scan: $(BANK)/3_scan.odb
bank-cts: $(BANK)/4_cts.odb
bank-route: $(BANK)/5_route.odb
bank-eco: $(BANK)/5_eco.odb
bank-final: $(BANK)/6_final.gds
bank-views: $(BANK)/6_final.lef

top-scan: $(TOP)/3_scan.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_eco.odb
top-final: $(TOP)/6_final.gds
top-views: $(TOP)/6_final.lef

# Stamps
$(BUILD)/%/scan.md5: $(BUILD)/%/3_place.odb flow/scan.tcl $(SETUP) constraints/%.func.sdc FORCE
	$(stamp)

$(BUILD)/%/cts.md5: $(BUILD)/%/3_scan.odb flow/cts.tcl $(BACKEND) $(SETUP) constraints/%.func.sdc FORCE
	$(stamp)

$(BUILD)/%/route.md5: $(BUILD)/%/4_cts.odb flow/route.tcl $(BACKEND) $(SETUP) constraints/%.func.sdc FORCE
	$(stamp)

$(BUILD)/%/eco.md5: $(BUILD)/%/5_route.odb flow/eco.tcl $(BACKEND) $(SETUP) constraints/%.func.sdc FORCE
	$(stamp)

$(BUILD)/%/final.md5: $(BUILD)/%/5_eco.odb flow/finish.tcl flow/stream.py $(BACKEND) $(SETUP) \
	constraints/%.func.sdc constraints/%.shift.sdc FORCE
	$(stamp)

$(BUILD)/%/views.md5: private STAMP_EXTRA = $(@D)/6_final_slow.spef
$(BUILD)/%/views.md5: $(BUILD)/%/6_final.odb flow/views.tcl $(SETUP) \
	constraints/%.func.sdc FORCE
	$(stamp)

# The top times the banks by their views, balances its tree to their insertion, and streams their layout into its own
$(TOP)/scan.md5 $(TOP)/cts.md5 $(TOP)/route.md5 $(TOP)/eco.md5 $(TOP)/final.md5: $(BANK_VIEWS)
$(TOP)/scan.md5 $(TOP)/cts.md5 $(TOP)/route.md5 $(TOP)/eco.md5: private STAMP_EXTRA = $(BANK_LIBS)
$(TOP)/cts.md5: $(BANK)/6_final.txt

# The top's placement, clock tree and routing stages time the banks at their port budgets
# (constraints/stlb.bank_budget.tcl), from the budget table and the routed bank's clock figures
BANK_BUDGET := $(TOP)/bank_budget.tcl
$(BANK_BUDGET): $(BANK)/6_final.txt constraints/stlb_bank.top_side.tsv scripts/bank_budget.py
	@mkdir -p $(@D)
	python3 scripts/bank_budget.py arcs $(BANK)/6_final.txt $@
$(TOP)/place.md5 $(TOP)/cts.md5 $(TOP)/route.md5: $(BANK_BUDGET) constraints/stlb.bank_budget.tcl
$(TOP)/3_place.odb $(TOP)/4_cts.odb $(TOP)/5_route.odb: private export STLB_BANK_BUDGET = $(abspath $(BANK_BUDGET))
$(TOP)/final.md5: $(BANK)/6_final.odb
$(TOP)/final.md5: private STAMP_EXTRA = $(BANK_LIBS) $(BANK)/6_final.gds

# Stages
$(BUILD)/%/3_scan.odb $(BUILD)/%/scan_chains.txt: $(BUILD)/%/scan.md5
	@$(call timed,scan,DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) -log $(@D)/3_scan.log flow/scan.tcl > /dev/null)
	@cat $(@D)/scan_chains.txt

$(BUILD)/%/4_cts.odb: $(BUILD)/%/cts.md5
	@$(call timed,cts,DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) -log $(@D)/4_cts.log flow/cts.tcl > /dev/null)
	@cat $(@D)/4_cts.txt

$(BUILD)/%/5_route.odb: $(BUILD)/%/route.md5
	@$(call timed,route,DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) -log $(@D)/5_route.log flow/route.tcl > /dev/null)
	@cat $(@D)/5_route.txt

$(BUILD)/%/5_eco.odb: $(BUILD)/%/eco.md5
	@$(call timed,eco,DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) -log $(@D)/5_eco.log flow/eco.tcl > /dev/null)
	@$(call timed,eco_apply,ECO_PHASE=apply DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) -log $(@D)/5_eco_apply.log flow/eco.tcl > /dev/null)
	@grep -h '^ECO' $(@D)/5_eco.log $(@D)/5_eco_apply.log

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final_slow.spef \
$(BUILD)/%/6_final_fast.spef $(BUILD)/%/6_final.gds: $(BUILD)/%/final.md5
	@$(call timed,finish,DESIGN=$* BUILD_DIR=$(@D) $(OPENROAD) -log $(@D)/6_final.log flow/finish.tcl > /dev/null)
	@$(call timed,stream,$(PYTHON_EXE) flow/stream.py $* $(@D)/6_final.def $(@D)/6_final.gds \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(STREAM_LEFS) \
		$(if $(filter stlb,$*),$(BANK)/6_final.lef) -- $(CELL_GDS) \
		$(if $(filter stlb,$*),$(BANK)/6_final.gds) > $(@D)/6_final_stream.log)
	@cat $(@D)/6_final.txt

# The finish stage writes its figures beside the final database; the top's clock stage reads the bank's.
# A rule of its own, so that a build from an empty folder knows where the file comes from
$(BUILD)/%/6_final.txt: $(BUILD)/%/6_final.odb
	@test -s $@ || { echo "$@ was not written by the finish stage"; exit 1; }

# One session a corner, so that each view keeps its own clock-to-output
$(BUILD)/%/6_final.lef $(BUILD)/%/6_final_slow.lib $(BUILD)/%/6_final_typical.lib $(BUILD)/%/6_final_fast.lib &: $(BUILD)/%/views.md5
	@$(call timed,views_slow,DESIGN=$* BUILD_DIR=$(@D) CORNER=slow $(OPENROAD) -log $(@D)/6_views_slow.log flow/views.tcl > /dev/null)
	@$(call timed,views_typical,DESIGN=$* BUILD_DIR=$(@D) CORNER=typical $(OPENROAD) -log $(@D)/6_views_typical.log flow/views.tcl > /dev/null)
	@$(call timed,views_fast,DESIGN=$* BUILD_DIR=$(@D) CORNER=fast $(OPENROAD) -log $(@D)/6_views_fast.log flow/views.tcl > /dev/null)

# Scan shift through every chain of the final netlist
bank-scan-check: $(BANK)/6_final.odb $(BANK)/3_scan.odb
	BUILD=$(BUILD) scripts/scan_shift_check.sh stlb_bank

top-scan-check: $(TOP)/6_final.odb $(TOP)/3_scan.odb $(BANK)/6_final.odb $(BANK)/3_scan.odb
	BUILD=$(BUILD) BANK_NETLIST=$(BANK)/6_final.v BANK_CHAINS=$(BANK)/scan_chains.txt scripts/scan_shift_check.sh stlb
