# tge hand-off views from the final layout; included from the top Makefile, run from the checkout's root.
# Every view is written again on each run, so no view can stand from an older layout.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_FLOW_DIR ?= $(FLOW_BUILD)
HANDOFF_DB ?= $(HANDOFF_FLOW_DIR)/6_final.odb
HANDOFF_NETLIST ?= $(HANDOFF_FLOW_DIR)/6_final.v
HANDOFF_SPEF ?= $(HANDOFF_FLOW_DIR)/6_final.spef
HANDOFF_GDS ?= $(HANDOFF_FLOW_DIR)/6_final.gds
HANDOFF_THREADS ?= $(FLOW_THREADS)

# The views follow the flow's final layout. Another database (HANDOFF_FLOW_DIR, HANDOFF_DB and the
# rest) is taken as it stands; with HANDOFF_SPEF or HANDOFF_GDS empty the views are for development
# only and check-handoff fails on the missing files.
ifeq ($(abspath $(HANDOFF_DB)),$(abspath $(FLOW_BUILD)/6_final.odb))
  HANDOFF_LAYOUT = final
endif

# func and shift of tge at 1.0 GHz, and 1g1_func, the func mode of the 1.1 GHz grade tge_1g1 on the
# same layout (flow/constraints/tge_1g1_func.sdc); shift is shared by both grades.
HANDOFF_MODES = func shift 1g1_func
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),tge_$(mode)_ss.lib tge_$(mode)_tt.lib tge_$(mode)_ff.lib)
# the small views that are committed under views/
HANDOFF_COMMITTED = tge.lef tge.pins tge.scan $(foreach mode,$(HANDOFF_MODES),tge_$(mode).sdc) $(HANDOFF_LIBS)
HANDOFF_VIEWS = tge.gds tge.v tge.spef $(HANDOFF_COMMITTED)
VIEWS_DIR ?= views
HANDOFF_ENV = TGE_ROOT=$(CURDIR) TGE_FLOW_DIR=$(abspath $(HANDOFF_FLOW_DIR)) TGE_THREADS=$(HANDOFF_THREADS) \
  FLOW_HOME=$(FLOW_HOME) TGE_HANDOFF_DB=$(abspath $(HANDOFF_DB)) TGE_HANDOFF_SPEF=$(if $(HANDOFF_SPEF),$(abspath $(HANDOFF_SPEF))) \
  TGE_HANDOFF_WORK=$(abspath $(HANDOFF_DIR))/work
handoff_session = $(HANDOFF_ENV) $(3) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
  flow/scripts/$(1).tcl 2>&1 | tee $(HANDOFF_DIR)/work/$(2).log; test $${PIPESTATUS[0]} -eq 0

# One Liberty session for each mode and corner: with several corners loaded the fast model would
# take the slow corner's delays.
handoff_liberty = $(call handoff_session,handoff_liberty,liberty_$(1)_$(3),TGE_MODE=$(1) TGE_CORNERS=$(2) \
  TGE_HANDOFF_LIB=$(abspath $(HANDOFF_DIR))/tge_$(1)_$(3).lib)
handoff_sdc = python3 flow/scripts/handoff_sdc.py --mode $(1) --sdc flow/constraints/tge_$(1).sdc \
  --latency $(HANDOFF_DIR)/work --output $(HANDOFF_DIR)/tge_$(1).sdc

.PHONY: handoff check-handoff views
handoff: SHELL := /bin/bash
handoff: $(HANDOFF_LAYOUT)
	rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	rm -rf $(HANDOFF_DIR)/work $(HANDOFF_DIR)/faults
	mkdir -p $(HANDOFF_DIR)/work
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/tge.v
	cp flow/pins/tge.pins $(HANDOFF_DIR)/
ifneq ($(HANDOFF_GDS),)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/tge.gds
else
	@echo "handoff: no GDS given, so no tge.gds"
endif
ifneq ($(HANDOFF_SPEF),)
	cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/tge.spef
else
	@echo "handoff: no SPEF given, so no tge.spef and the models rest on placement estimates"
endif
	$(call handoff_session,handoff_lef,lef,TGE_HANDOFF_LEF=$(abspath $(HANDOFF_DIR))/tge.lef)
	$(call handoff_liberty,func,slow,ss)
	$(call handoff_liberty,func,typical,tt)
	$(call handoff_liberty,func,fast,ff)
	$(call handoff_liberty,shift,slow,ss)
	$(call handoff_liberty,shift,typical,tt)
	$(call handoff_liberty,shift,fast,ff)
	$(call handoff_liberty,1g1_func,slow,ss)
	$(call handoff_liberty,1g1_func,typical,tt)
	$(call handoff_liberty,1g1_func,fast,ff)
	$(call handoff_sdc,func)
	$(call handoff_sdc,shift)
	$(call handoff_sdc,1g1_func)
	$(call handoff_session,handoff_scan,scan,TGE_HANDOFF_SCAN=$(abspath $(HANDOFF_DIR))/tge.scan)
	ls -l $(HANDOFF_DIR)

# The views against the netlist, the database and each other, then each bad input, which must fail
# on its own check and nothing else
HANDOFF_CHECK = $(PYTHON_EXE) flow/check_views.py --database $(HANDOFF_DB) --flow $(HANDOFF_FLOW_DIR) \
  --technology $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --threads $(HANDOFF_THREADS)
# A bad input is checked by the groups that it concerns (and views/files), with the SDCs timed at SS only.
handoff_fault = ! $(HANDOFF_CHECK) --views $(HANDOFF_DIR)/faults/$(1) --only $(3) --sdc-corners ss \
  > $(HANDOFF_DIR)/faults/$(1).log && grep -c "^FAIL" $(HANDOFF_DIR)/faults/$(1).log | grep -qx $(2)
check-handoff: SHELL := /bin/bash
check-handoff: handoff
	$(HANDOFF_CHECK) --views $(HANDOFF_DIR)
	$(PYTHON_EXE) tests/cases/handoff/break_views.py $(HANDOFF_DIR) $(HANDOFF_DIR)/faults
	$(call handoff_fault,lef_bloated,1,lef)
	grep -q "^FAIL lef/M7: .*obstructed: " $(HANDOFF_DIR)/faults/lef_bloated.log
	$(call handoff_fault,lef_pin_size,3,lef)
	grep -q "^FAIL lef/size: " $(HANDOFF_DIR)/faults/lef_pin_size.log
	grep -q "^FAIL lef/pins: missing sh_rd_data\[5\]" $(HANDOFF_DIR)/faults/lef_pin_size.log
	grep -q "^FAIL pins/order: sh_rd_data\[5\] not on the north edge" $(HANDOFF_DIR)/faults/lef_pin_size.log
	$(call handoff_fault,lef_header,1,lef)
	grep -q "^FAIL views/headers: tge.lef begins 'VERSION" $(HANDOFF_DIR)/faults/lef_header.log
	$(call handoff_fault,pins_swapped,1,pins)
	grep -q "^FAIL pins/order: north edge out of order from sh_rd_data\[128\]" $(HANDOFF_DIR)/faults/pins_swapped.log
	$(call handoff_fault,lib_direction,2,liberty)
	grep -q "^FAIL liberty/tge_func_tt.lib/pins: direction differs on sh_rd_valid (output, netlist input)" $(HANDOFF_DIR)/faults/lib_direction.log
	grep -q "^FAIL liberty/tge_func_tt.lib/yosys: .*differ: sh_rd_valid" $(HANDOFF_DIR)/faults/lib_direction.log
	$(call handoff_fault,lib_arcs,1,liberty)
	grep -q "^FAIL liberty/tge_func_ff.lib/arcs: fabric inputs: .* fab_ret_data\[17\] lacks hold (core_clk), setup (core_clk)" \
	  $(HANDOFF_DIR)/faults/lib_arcs.log
	$(call handoff_fault,lib_shift_arcs,1,liberty)
	grep -q "^FAIL liberty/tge_shift_ss.lib/arcs: core scan inputs: .* scan_in\[3\] lacks hold (core_clk), setup (core_clk)" \
	  $(HANDOFF_DIR)/faults/lib_shift_arcs.log
	$(call handoff_fault,lib_truncated,2,liberty)
	grep -q "^FAIL liberty/tge_func_ss.lib/opensta: " $(HANDOFF_DIR)/faults/lib_truncated.log
	grep -q "^FAIL liberty/tge_func_ss.lib/yosys: " $(HANDOFF_DIR)/faults/lib_truncated.log
	$(call handoff_fault,lib_corner,1,liberty)
	grep -q "^FAIL liberty/func/corners: " $(HANDOFF_DIR)/faults/lib_corner.log
	$(call handoff_fault,lib_shift_corner,1,liberty)
	grep -q "^FAIL liberty/shift/corners: " $(HANDOFF_DIR)/faults/lib_shift_corner.log
	$(call handoff_fault,missing_spef,1,views)
	grep -q "^FAIL views/files: missing or empty: tge.spef$$" $(HANDOFF_DIR)/faults/missing_spef.log
	$(call handoff_fault,sdc_sourced,1,sdc)
	grep -q "^FAIL sdc/func/standalone: line .*source /opt/signoff/sdc.tcl" $(HANDOFF_DIR)/faults/sdc_sourced.log
	$(call handoff_fault,sdc_unmatched,3,sdc)
	grep -q "^FAIL sdc/func/ss/read: .*sh_rd_rows" $(HANDOFF_DIR)/faults/sdc_unmatched.log
	grep -q "^FAIL sdc/func/ss/ports: " $(HANDOFF_DIR)/faults/sdc_unmatched.log
	grep -q "^FAIL sdc/func/ss/budgets: .*sh_rd_row" $(HANDOFF_DIR)/faults/sdc_unmatched.log
	$(call handoff_fault,sdc_unconstrained,2,sdc)
	grep -q "^FAIL sdc/shift/ss/ports: " $(HANDOFF_DIR)/faults/sdc_unconstrained.log
	grep -q "^FAIL sdc/shift/ss/budgets: .*scan_out" $(HANDOFF_DIR)/faults/sdc_unconstrained.log
	$(call handoff_fault,sdc_latency,2,sdc)
	grep -q "^FAIL sdc/func/latency: core_clk .* outside" $(HANDOFF_DIR)/faults/sdc_latency.log
	grep -q "^FAIL sdc/func/ss/budgets: " $(HANDOFF_DIR)/faults/sdc_latency.log
	$(call handoff_fault,sdc_output_sign,1,sdc)
	grep -q "^FAIL sdc/func/ss/budgets: .*sh_done\[0\] setup" $(HANDOFF_DIR)/faults/sdc_output_sign.log
	$(call handoff_fault,sdc_grade_output_sign,1,sdc)
	grep -q "^FAIL sdc/1g1_func/ss/budgets: .*sh_done\[0\] setup" $(HANDOFF_DIR)/faults/sdc_grade_output_sign.log
	$(call handoff_fault,lib_grade_corner,1,liberty)
	grep -q "^FAIL liberty/1g1_func/corners: " $(HANDOFF_DIR)/faults/lib_grade_corner.log
	$(call handoff_fault,scan_swapped,1,scan)
	grep -q "^FAIL scan/chains: chain 3 position 10: " $(HANDOFF_DIR)/faults/scan_swapped.log
	$(call handoff_fault,scan_polarity,1,scan)
	grep -q "^FAIL scan/chains: chain 5 position 7: .* polarity" $(HANDOFF_DIR)/faults/scan_polarity.log
	$(call handoff_fault,scan_short,2,scan)
	grep -q "^FAIL scan/chains: chain 7 does not reach scan_out\[7\]" $(HANDOFF_DIR)/faults/scan_short.log
	grep -q "^FAIL scan/coverage: not in a chain: " $(HANDOFF_DIR)/faults/scan_short.log
	$(call handoff_fault,scan_gate,1,scan)
	grep -q "^FAIL scan/enable: clock gates of tge.v not listed: " $(HANDOFF_DIR)/faults/scan_gate.log
	@echo "check-handoff: the views pass, and each bad input fails on its own check"

# The committed views: the checked views of this build copied under views/, where signoff's
# rebuilt check compares them with the next build.
views: check-handoff
	mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) $(VIEWS_DIR)/
	@echo "views: $(words $(HANDOFF_COMMITTED)) views copied to $(VIEWS_DIR)/"
