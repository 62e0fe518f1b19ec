# tge implementation flow from synthesis to GDS; included from the top Makefile, run from the checkout's root.
# A stage reruns when the content of its inputs changes: each stage's stamp is named after a hash of
# its inputs and of the stage before it, so file dates play no part.

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
# The ECO's route is the longest step, and nothing else runs beside it.
FLOW_ECO_THREADS ?= 11
FLOW_RTL_DIR ?= rtl
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
# the stage scripts and helpers read both from the environment
export FLOW_HOME PYTHON_EXE

# Spare-cell groups after global placement (flow/scripts/3_1_spares.tcl). Release 1.1's layout has
# none; release 1.2's layout is built with FLOW_SPARES=1.
FLOW_SPARES ?= 0

# The platform's list, with DFFHQx4 added: it has no scan twin, so flops map to DFFHQN and the
# scan stage swaps them for SDFH.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

flow_hash = $(shell (echo '$(2)'; for file in $(1); do echo "$$file"; cat "$$file"; done) | sha1sum | cut -c1-16)

FLOW_RTL = $(sort $(wildcard $(FLOW_RTL_DIR)/*.sv))
FLOW_COMMON = flow/settings.tcl flow/scripts/load.tcl flow/scripts/libraries.tcl
FLOW_SYNTH_INPUTS = $(FLOW_RTL) flow/config.mk flow/scripts/synth.tcl flow/scripts/reset_enable_map.v flow/scripts/macro_set.sh \
  flow/constraints/tge_1g1_func.sdc flow/check_macros.py
FLOW_FLOORPLAN_INPUTS = $(FLOW_COMMON) flow/scripts/2_1_scan.tcl flow/scripts/2_2_floorplan.tcl \
  flow/scripts/2_3_pdn.tcl flow/pins/tge.pins flow/constraints/tge_1g1_func.sdc
FLOW_PLACE_INPUTS = $(FLOW_COMMON) flow/scripts/3_1_global_place.tcl flow/scripts/3_2_scan_chains.tcl \
  $(if $(filter 1,$(FLOW_SPARES)),flow/scripts/3_1_spares.tcl flow/scripts/spare_plan.py) \
  flow/scripts/3_3_repair_design.tcl flow/scripts/3_4_repair_timing.tcl flow/scripts/mirror.tcl flow/scripts/report.tcl \
  flow/constraints/tge_1g1_func.sdc
FLOW_ROUTE_COMMON = $(FLOW_COMMON) flow/settings_route.tcl flow/constraints/tge_1g1_func.sdc
FLOW_CTS_INPUTS = $(FLOW_ROUTE_COMMON) flow/scripts/4_1_clock_tree.tcl flow/scripts/4_2_macro_clocks.tcl \
  flow/scripts/4_3_repair_timing.tcl flow/scripts/port_registers.tcl flow/scripts/scan_reorder.tcl \
  flow/scripts/clock_slew.tcl flow/scripts/mirror.tcl
FLOW_GRT_INPUTS = $(FLOW_ROUTE_COMMON) flow/scripts/5_1_global_route.tcl flow/scripts/clock_slew.tcl
FLOW_ROUTE_INPUTS = $(FLOW_ROUTE_COMMON) flow/scripts/5_2_detail_route.tcl
FLOW_ECO_INPUTS = $(FLOW_ROUTE_COMMON) flow/scripts/5_3_eco_extract.tcl flow/scripts/5_3_eco.tcl flow/scripts/port_registers.tcl \
  flow/scripts/port_register_gates.tcl flow/scripts/clock_slew.tcl
FLOW_FINAL_INPUTS = $(FLOW_ROUTE_COMMON) flow/scripts/6_1_fill.tcl flow/scripts/6_2_final.tcl flow/scripts/gds.py flow/scripts/def_paths.py \
  flow/scripts/port_registers.tcl

FLOW_SYNTH_KEY := $(call flow_hash,$(FLOW_SYNTH_INPUTS),$(FLOW_DONT_USE))
FLOW_FLOORPLAN_KEY := $(call flow_hash,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_SYNTH_KEY))
FLOW_PLACE_KEY := $(call flow_hash,$(FLOW_PLACE_INPUTS),$(FLOW_FLOORPLAN_KEY) spares=$(FLOW_SPARES))
FLOW_CTS_KEY := $(call flow_hash,$(FLOW_CTS_INPUTS),$(FLOW_PLACE_KEY))
FLOW_GRT_KEY := $(call flow_hash,$(FLOW_GRT_INPUTS),$(FLOW_CTS_KEY))
FLOW_ROUTE_KEY := $(call flow_hash,$(FLOW_ROUTE_INPUTS),$(FLOW_GRT_KEY))
FLOW_ECO_KEY := $(call flow_hash,$(FLOW_ECO_INPUTS),$(FLOW_ROUTE_KEY) $(FLOW_ECO_THREADS))
FLOW_FINAL_KEY := $(call flow_hash,$(FLOW_FINAL_INPUTS),$(FLOW_ECO_KEY))

FLOW_SYNTH_STAMP = $(FLOW_BUILD)/stamps/synth.$(FLOW_SYNTH_KEY)
FLOW_FLOORPLAN_STAMP = $(FLOW_BUILD)/stamps/floorplan.$(FLOW_FLOORPLAN_KEY)
FLOW_PLACE_STAMP = $(FLOW_BUILD)/stamps/place.$(FLOW_PLACE_KEY)
FLOW_CTS_STAMP = $(FLOW_BUILD)/stamps/cts.$(FLOW_CTS_KEY)
FLOW_GRT_STAMP = $(FLOW_BUILD)/stamps/grt.$(FLOW_GRT_KEY)
FLOW_ROUTE_STAMP = $(FLOW_BUILD)/stamps/route.$(FLOW_ROUTE_KEY)
FLOW_ECO_STAMP = $(FLOW_BUILD)/stamps/eco.$(FLOW_ECO_KEY)
FLOW_FINAL_STAMP = $(FLOW_BUILD)/stamps/final.$(FLOW_FINAL_KEY)

# A stamp without its database does not count.
ifeq ($(wildcard $(FLOW_BUILD)/1_synth.odb),)
  $(shell rm -f $(FLOW_BUILD)/stamps/synth.*)
endif
ifeq ($(wildcard $(FLOW_BUILD)/2_floorplan.odb),)
  $(shell rm -f $(FLOW_BUILD)/stamps/floorplan.*)
endif
ifeq ($(wildcard $(FLOW_BUILD)/3_place.odb),)
  $(shell rm -f $(FLOW_BUILD)/stamps/place.*)
endif
ifeq ($(wildcard $(FLOW_BUILD)/4_cts.odb),)
  $(shell rm -f $(FLOW_BUILD)/stamps/cts.*)
endif
ifeq ($(wildcard $(FLOW_BUILD)/5_1_grt.odb),)
  $(shell rm -f $(FLOW_BUILD)/stamps/grt.*)
endif
ifeq ($(wildcard $(FLOW_BUILD)/5_route.odb),)
  $(shell rm -f $(FLOW_BUILD)/stamps/route.*)
endif
ifeq ($(wildcard $(FLOW_BUILD)/5_3_eco.odb),)
  $(shell rm -f $(FLOW_BUILD)/stamps/eco.*)
endif
ifeq ($(wildcard $(FLOW_BUILD)/6_final.gds),)
  $(shell rm -f $(FLOW_BUILD)/stamps/final.*)
endif

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_BUILD))/orfs TGE_RTL_DIR=$(abspath $(FLOW_RTL_DIR)) \
  TGE_MACRO_DIR=$(abspath $(FLOW_BUILD))/macros NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/tge/base

FLOW_STAGE_ENV = TGE_ROOT=$(CURDIR) TGE_FLOW_DIR=$(abspath $(FLOW_BUILD)) TGE_THREADS=$(FLOW_THREADS) TGE_SPARES=$(FLOW_SPARES) \
  TGE_DONT_USE='$(FLOW_DONT_USE)' FLOW_HOME=$(FLOW_HOME)
# A third argument names the log, for a script that runs more than once; a fourth sets the thread count.
flow_stage = mkdir -p $(FLOW_BUILD)/logs && start=$$(date +%s) && $(FLOW_STAGE_ENV) $(2) \
  $(if $(4),TGE_THREADS=$(4)) openroad -no_init -no_splash \
  -threads $(or $(4),$(FLOW_THREADS)) -exit flow/scripts/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(or $(3),$(1)).log; \
  test $${PIPESTATUS[0]} -eq 0 && echo "$(or $(3),$(1)) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/logs/times.txt

# Stages after the tree time both corners in one session.
FLOW_BOTH_CORNERS = TGE_CORNERS="slow fast"
# The clock slew check times TT alone, on the database that it names.
flow_clock_slew = TGE_CORNERS=typical TGE_CLOCK_DB=$(1)

.PHONY: synth floorplan place cts grt route eco final early check-floorplan
synth: $(FLOW_SYNTH_STAMP)
floorplan: $(FLOW_FLOORPLAN_STAMP)
place: $(FLOW_PLACE_STAMP)
cts: $(FLOW_CTS_STAMP)
grt: $(FLOW_GRT_STAMP)
route: $(FLOW_ROUTE_STAMP)
eco: $(FLOW_ECO_STAMP)
final: $(FLOW_FINAL_STAMP)

$(FLOW_SYNTH_STAMP): SHELL := /bin/bash
$(FLOW_SYNTH_STAMP):
	rm -f $(FLOW_BUILD)/stamps/synth.* $(FLOW_BUILD)/1_synth.odb
	mkdir -p $(FLOW_BUILD)/stamps $(FLOW_BUILD)/logs
	flow/scripts/macro_set.sh $(FLOW_BUILD)/macros fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth 2>&1 | tee $(FLOW_BUILD)/logs/1_synth.log; test $${PIPESTATUS[0]} -eq 0
	python3 flow/check_macros.py --netlist $(FLOW_ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_ORFS_RESULTS)/1_synth.odb $(FLOW_BUILD)/1_synth.odb
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(FLOW_BUILD)/orfs/reports/asap7/tge/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt
	touch $@

$(FLOW_FLOORPLAN_STAMP): SHELL := /bin/bash
$(FLOW_FLOORPLAN_STAMP): | $(FLOW_SYNTH_STAMP)
	rm -f $(FLOW_BUILD)/stamps/floorplan.* $(FLOW_BUILD)/2_floorplan.odb
	$(call flow_stage,2_1_scan)
	$(call flow_stage,2_2_floorplan)
	$(call flow_stage,2_3_pdn)
	touch $@

$(FLOW_PLACE_STAMP): SHELL := /bin/bash
$(FLOW_PLACE_STAMP): | $(FLOW_FLOORPLAN_STAMP)
	rm -f $(FLOW_BUILD)/stamps/place.* $(FLOW_BUILD)/3_place.odb
	$(call flow_stage,3_1_global_place)
	$(if $(filter 1,$(FLOW_SPARES)),$(call flow_stage,3_1_spares))
	$(call flow_stage,3_2_scan_chains)
	$(call flow_stage,3_3_repair_design)
	$(call flow_stage,3_4_repair_timing)
	$(call flow_stage,report)
	touch $@

$(FLOW_CTS_STAMP): SHELL := /bin/bash
$(FLOW_CTS_STAMP): | $(FLOW_PLACE_STAMP)
	rm -f $(FLOW_BUILD)/stamps/cts.* $(FLOW_BUILD)/4_cts.odb
	$(call flow_stage,4_1_clock_tree)
	$(call flow_stage,4_2_macro_clocks)
	$(call flow_stage,4_3_repair_timing,$(FLOW_BOTH_CORNERS))
	$(call flow_stage,clock_slew,$(call flow_clock_slew,4_cts.odb),4_4_clock_slew)
	touch $@

# Detailed routing starts only from a global route without overflow, which 5_1 refuses to save.
$(FLOW_GRT_STAMP): SHELL := /bin/bash
$(FLOW_GRT_STAMP): | $(FLOW_CTS_STAMP)
	rm -f $(FLOW_BUILD)/stamps/grt.* $(FLOW_BUILD)/5_1_grt.odb
	$(call flow_stage,5_1_global_route,$(FLOW_BOTH_CORNERS))
	$(call flow_stage,clock_slew,$(call flow_clock_slew,5_1_grt.odb) TGE_CLOCK_REPAIR=1,5_1_clock_repair)
	$(call flow_stage,clock_slew,$(call flow_clock_slew,5_1_grt.odb),5_1_clock_slew)
	touch $@

$(FLOW_ROUTE_STAMP): SHELL := /bin/bash
$(FLOW_ROUTE_STAMP): | $(FLOW_GRT_STAMP)
	rm -f $(FLOW_BUILD)/stamps/route.* $(FLOW_BUILD)/5_route.odb
	$(call flow_stage,5_2_detail_route)
	touch $@

# Slew and hold repair on the extracted routed design, with an incremental route
$(FLOW_ECO_STAMP): SHELL := /bin/bash
$(FLOW_ECO_STAMP): | $(FLOW_ROUTE_STAMP)
	rm -f $(FLOW_BUILD)/stamps/eco.* $(FLOW_BUILD)/5_3_eco.odb
	$(call flow_stage,5_3_eco_extract)
	$(call flow_stage,5_3_eco,$(FLOW_BOTH_CORNERS),,$(FLOW_ECO_THREADS))
	$(call flow_stage,clock_slew,$(call flow_clock_slew,5_3_eco.odb) TGE_CLOCK_REPORT_ONLY=1,5_4_clock_slew)
	touch $@

# The final database, DEF, netlist and GDS; the fakeregfiles have no layout and stay empty cells.
$(FLOW_FINAL_STAMP): SHELL := /bin/bash
$(FLOW_FINAL_STAMP): | $(FLOW_ECO_STAMP)
	rm -f $(FLOW_BUILD)/stamps/final.* $(FLOW_BUILD)/6_final.gds
	$(call flow_stage,6_1_fill)
	$(call flow_stage,6_2_final,$(FLOW_BOTH_CORNERS))
	start=$$(date +%s) && $(FLOW_STAGE_ENV) $(PYTHON_EXE) flow/scripts/gds.py $(FLOW_BUILD) 2>&1 | tee $(FLOW_BUILD)/logs/gds.log; \
	  test $${PIPESTATUS[0]} -eq 0 && echo "gds $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/logs/times.txt
	python3 flow/check_macros.py --netlist $(FLOW_BUILD)/6_final.v
	$(PYTHON_EXE) flow/check_macros.py --gds $(FLOW_BUILD)/6_final.gds
	touch $@

# constraints and taps on the placed design
early: place
	signoff run signoff/tge.toml --early $(FLOW_BUILD)/3_place.odb --out $(FLOW_BUILD)/early
	signoff run signoff/tge_1g1.toml --early $(FLOW_BUILD)/3_place.odb --out $(FLOW_BUILD)/early_1g1

# floorplan and scan targets on the placed design
check-floorplan: place
	$(FLOW_STAGE_ENV) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/check_floorplan.tcl

# The project's own flow checks, each seen to fail on its planted bad input; with spares, also a
# layout with one group removed, one spare resized and one spare flop clocked
.PHONY: check-faults
check-faults: SHELL := /bin/bash
check-faults: place
	mkdir -p $(FLOW_BUILD)/faults
	! python3 flow/check_macros.py --netlist tests/cases/flow/withdrawn_macro.v
	$(PYTHON_EXE) tests/cases/flow/withdrawn_macro_gds.py $(FLOW_BUILD)/faults/withdrawn_macro.gds
	! $(PYTHON_EXE) flow/check_macros.py --gds $(FLOW_BUILD)/faults/withdrawn_macro.gds
	$(FLOW_STAGE_ENV) openroad -no_init -no_splash -exit tests/cases/flow/floorplan_faults.tcl
	! $(FLOW_STAGE_ENV) TGE_CHECK_DB=faults/floorplan_faults.odb openroad -no_init -no_splash -exit \
	  flow/check_floorplan.tcl > $(FLOW_BUILD)/faults/check_floorplan.log
	grep -q "^FAIL macros/placement" $(FLOW_BUILD)/faults/check_floorplan.log
	grep -q "^FAIL pins/north/order" $(FLOW_BUILD)/faults/check_floorplan.log
	grep -q "^FAIL reservation/extent" $(FLOW_BUILD)/faults/check_floorplan.log
	grep -q "^FAIL outline/frozen" $(FLOW_BUILD)/faults/check_floorplan.log
	grep -q "^FAIL taps/fixed" $(FLOW_BUILD)/faults/check_floorplan.log
	grep -q "^FAIL fence/ring" $(FLOW_BUILD)/faults/check_floorplan.log
	$(FLOW_STAGE_ENV) openroad -no_init -no_splash -exit tests/scan/chain_faults.tcl
	! $(FLOW_STAGE_ENV) TGE_CHECK_DB=faults/chain_faults.odb openroad -no_init -no_splash -exit \
	  flow/check_floorplan.tcl > $(FLOW_BUILD)/faults/check_chains.log
	grep -q "^FAIL scan/chains: .*chain 2 forks.*chain 5: synchronizer stage" $(FLOW_BUILD)/faults/check_chains.log
	grep -q "^FAIL scan/coverage" $(FLOW_BUILD)/faults/check_chains.log
ifeq ($(FLOW_SPARES),1)
	$(FLOW_STAGE_ENV) openroad -no_init -no_splash -exit tests/cases/flow/spare_faults.tcl
	! $(FLOW_STAGE_ENV) TGE_CHECK_DB=faults/spare_faults.odb openroad -no_init -no_splash -exit \
	  flow/check_floorplan.tcl > $(FLOW_BUILD)/faults/check_spares.log
	grep -q "^FAIL spares/groups: .*spare_01: none of its" $(FLOW_BUILD)/faults/check_spares.log
	grep -q "^FAIL spares/placed: .*spare_02_inv0 is INVx3" $(FLOW_BUILD)/faults/check_spares.log
	grep -q "^FAIL scan/coverage: 1 of " $(FLOW_BUILD)/faults/check_spares.log
	grep -q "^FAIL spares/isolated: .*spare_03_flop0/CLK on the clock net" $(FLOW_BUILD)/faults/check_spares.log
endif
	@echo "check-faults: every check failed on its bad input"

# Scan shift through every chain of the final netlist, then the same on a copy with chain 3 cut,
# which must fail on that chain alone; load-capture-unload against the synthesized netlist, then on a
# copy with one flop's D tied low; scan coverage of the final database, then with one flop unstitched
.PHONY: check-scan
check-scan: SHELL := /bin/bash
check-scan: final
	FLOW_HOME=$(FLOW_HOME) tests/scan/run.sh $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/reports/scan_chains.rpt $(FLOW_BUILD)/scan
	mkdir -p $(FLOW_BUILD)/faults
	python3 tests/scan/break_chain.py $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/faults/scan_broken.v $(FLOW_BUILD)/reports/scan_chains.rpt
	! FLOW_HOME=$(FLOW_HOME) tests/scan/run.sh $(FLOW_BUILD)/faults/scan_broken.v $(FLOW_BUILD)/reports/scan_chains.rpt \
	  $(FLOW_BUILD)/faults/scan > $(FLOW_BUILD)/faults/scan.log
	grep -q "^chain 3: .* [1-9][0-9]* mismatches" $(FLOW_BUILD)/faults/scan.log
	! grep -q "^chain [0124567]: .* [1-9][0-9]* mismatches" $(FLOW_BUILD)/faults/scan.log
	FLOW_HOME=$(FLOW_HOME) tests/scan/capture.sh $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/capture
	python3 tests/scan/break_capture.py $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/faults/capture_broken.v \
	  $(FLOW_BUILD)/reports/scan_chains.rpt
	! FLOW_HOME=$(FLOW_HOME) tests/scan/capture.sh $(FLOW_BUILD)/faults/capture_broken.v $(FLOW_BUILD)/1_synth.v \
	  $(FLOW_BUILD)/faults/capture > $(FLOW_BUILD)/faults/capture.log
	grep -q "^unload chain 6 bit 0 " $(FLOW_BUILD)/faults/capture.log
	! grep "^unload \|^output " $(FLOW_BUILD)/faults/capture.log | grep -v -q "^unload chain 6 bit 0 "
	$(FLOW_STAGE_ENV) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/check_scan_coverage.tcl
	$(FLOW_STAGE_ENV) openroad -no_init -no_splash -exit tests/scan/coverage_faults.tcl
	! $(FLOW_STAGE_ENV) TGE_CHECK_DB=faults/coverage_faults.odb TGE_REPORT=$(abspath $(FLOW_BUILD))/faults/scan_coverage.rpt \
	  openroad -no_init -no_splash -exit flow/check_scan_coverage.tcl > $(FLOW_BUILD)/faults/check_scan_coverage.log
	grep -q "^FAIL scan coverage: .* 0 chain problems, 1 flops left off without a reason" $(FLOW_BUILD)/faults/check_scan_coverage.log
	@echo "check-scan: every chain shifts and captures, every flop is on a chain, and each bad netlist fails"

# Clock gating of a copy of the final database with one output register clocked ahead of its gate,
# which must show as an ungated group without a reason, then of every flop and macro clock pin
.PHONY: check-clock-gating
check-clock-gating: SHELL := /bin/bash
check-clock-gating: final
	mkdir -p $(FLOW_BUILD)/faults
	$(FLOW_STAGE_ENV) openroad -no_init -no_splash -exit tests/cases/flow/clock_gating_faults.tcl
	! $(FLOW_STAGE_ENV) TGE_CHECK_DB=faults/clock_gating_faults.odb TGE_REPORT=$(abspath $(FLOW_BUILD))/faults/clock_gating.rpt \
	  openroad -no_init -no_splash -exit flow/check_clock_gating.tcl > $(FLOW_BUILD)/faults/check_clock_gating.log
	grep -q "^  NONE  *u_read_front/sh_rd_data  *1 " $(FLOW_BUILD)/faults/check_clock_gating.log
	$(FLOW_STAGE_ENV) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/check_clock_gating.tcl

# The clock slew check on the built tree with one register moved away from its leaf buffer, which
# must fail on that register
.PHONY: check-clock-slew-fault
check-clock-slew-fault: SHELL := /bin/bash
check-clock-slew-fault: cts
	mkdir -p $(FLOW_BUILD)/faults
	$(FLOW_STAGE_ENV) openroad -no_init -no_splash -exit tests/cases/flow/clock_slew_fault.tcl
	! $(FLOW_STAGE_ENV) $(call flow_clock_slew,faults/clock_slew_fault.odb) openroad -no_init -no_splash -exit \
	  flow/scripts/clock_slew.tcl > $(FLOW_BUILD)/faults/clock_slew.log 2>&1
	grep -q 'clock slew: .* worst .* on u_write_path/u_sched/wr_data\[137\]\$$_DFF_P_/CLK' $(FLOW_BUILD)/faults/clock_slew.log
	@echo "check-clock-slew-fault: the check failed on the moved register"

# worst setup and hold path of each group of the design on the final layout, one session a corner,
# for the run records (reports/groups_CORNER.rpt, with the worst paths in full in
# reports/groups_CORNER_paths.rpt), under either grade's func SDC
FLOW_GROUPS_SDC ?= tge_1g1_func.sdc
.PHONY: report-groups
report-groups: SHELL := /bin/bash
report-groups: final
	for corner in slow typical fast; do \
	  $(FLOW_STAGE_ENV) TGE_CORNERS=$$corner TGE_GROUPS_DB=6_final.odb TGE_GROUPS_SDC=$(FLOW_GROUPS_SDC) TGE_GROUPS_SPEF=$(abspath $(FLOW_BUILD))/6_final.spef \
	    openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/scripts/report_groups.tcl \
	    > $(FLOW_BUILD)/logs/groups_$$corner.log 2>&1 || exit 1; \
	done

# the spare-cell groups and the groups within reach of each cell (reports/spares.rpt), on the final
# database or, with FLOW_SPARES_DB=3_place.odb, the placed one
FLOW_SPARES_DB ?= 6_final.odb
.PHONY: report-spares
report-spares: $(if $(filter 3_place.odb,$(FLOW_SPARES_DB)),place,final)
	$(FLOW_STAGE_ENV) TGE_SPARES_DB=$(FLOW_SPARES_DB) openroad -no_init -no_splash -exit flow/scripts/report_spares.tcl \
	  > $(FLOW_BUILD)/logs/report_spares.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/report_spares.log; exit 1; }
	cat $(FLOW_BUILD)/reports/spares.rpt

# layout picture of the routed design
.PHONY: route-image
route-image: final
	$(PYTHON_EXE) flow/scripts/route_image.py $(FLOW_BUILD)/6_final.gds runs/tge_route.png $(FLOW_BUILD)/macros

# layout picture of the placed design
FLOW_IMAGE ?= runs/tge_place.png
.PHONY: flow-image
flow-image: place
	$(FLOW_STAGE_ENV) openroad -no_init -no_splash -exit flow/scripts/image.tcl
	$(PYTHON_EXE) flow/scripts/image.py $(FLOW_BUILD)/3_place_shapes.txt $(FLOW_IMAGE)
