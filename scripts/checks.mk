# PROJECT CHECKS
# These cover the targets that sign-off does not measure. They judge the final build: the database that the sign-off
# configuration names, and the netlist, scan chain report and SPEF that flow/final.tcl writes beside it. Each CHECK_
# variable can name other files, such as the placed database.
CHECKS := scan_shift x_after_reset mbist_netlist slvt_share hold_buffers scan_chains lockup_causes clock_slew macro_clock \
  views_check
CHECKS_BUILD := build/checks
CHECK_OUT ?= $(CHECKS_BUILD)
CHECK_CASES := $(CHECKS_BUILD)/cases
CHECK_TIMEOUT := timeout 30m

CHECK_ODB ?= $(FLOW_BUILD)/final/6_final.odb
CHECK_NETLIST ?= $(dir $(CHECK_ODB))6_final.v
CHECK_SCAN_REPORT ?= $(dir $(CHECK_ODB))scan_chains.tsv
CHECK_STIL ?= $(dir $(CHECK_ODB))rhea_ess.stil
CHECK_SVF ?= $(dir $(CHECK_ODB))rhea_ess_mbist.svf
CHECK_SPEF ?= $(wildcard $(dir $(CHECK_ODB))6_final.spef)
CHECK_HOLD_LOGS ?= $(FLOW_BUILD)/logs/4_cts.log $(FLOW_BUILD)/logs/5_route.log $(FLOW_BUILD)/logs/6_eco.log
CHECK_TAP_RTL ?= $(TAP_RTL)

.PHONY: checks checks_cases $(CHECKS)

# A failed check does not stop the others, but fails the target.
checks:
	$(MAKE) --no-print-directory -k $(CHECKS)

# CELL MODELS FOR SIMULATION
# The kit models only its RVT cells, so the LVT and SLVT cells are the same models under their own names.
# Flop and latch outputs get 20 ps, so that a zero-delay clock tree cannot race the data that it clocks.
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CHECKS_BUILD)/cells/asap7sc7p5t.v
MACRO_MODELS := tb/macros/macro_fault_pkg.sv $(filter-out %/macro_fault_pkg.sv,$(wildcard tb/macros/*.sv))

$(CELL_MODELS): $(wildcard $(KIT_CELLS)/asap7sc7p5t_*.v)
	mkdir -p $(@D)
	for vt in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	    -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.02 (\2, \3);/' \
	    $(KIT_CELLS)/asap7sc7p5t_*.v $(KIT_CELLS)/empty.v; \
	done > $@

# $(call compile,OUTPUT,TESTBENCH,OPTIONS) builds a testbench on the netlist under test. An ECO's build names the
# patched copy of the benches.
CHECK_BENCHES ?= scripts
compile = iverilog -g2012 -I $(CHECK_BENCHES) $(3) -s $(2) -o $(1) $(MACRO_MODELS) $(CHECK_BENCHES)/$(2).sv $(CELL_MODELS) \
  $(CHECK_NETLIST) > $(1).log 2>&1 || { cat $(1).log; false; }

# NETLIST OF A FLOW DATABASE
# For a database that the flow writes no netlist for, such as build/flow/4_place.odb.
$(CHECKS_BUILD)/netlist/%.v: $(FLOW_BUILD)/%.odb
	mkdir -p $(@D)
	CHECK_ODB=$< CHECK_NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl

# SCAN SHIFT
# Reads the netlist, the macro models and the scan protocol, whose test setup, loads and unloads it plays. After each
# load every scan cell that the protocol lists is compared with the value that the protocol puts there.
scan_shift: $(CELL_MODELS) $(CHECK_NETLIST)
	mkdir -p $(CHECK_OUT)/scan_shift
	python3 scripts/stil_vectors.py $(CHECK_STIL) $(CHECK_OUT)/scan_shift | tee $(CHECK_OUT)/scan_shift.log
	$(call compile,$(CHECK_OUT)/scan_shift/sim,scan_shift_tb,-I $(CHECK_OUT)/scan_shift)
	$(CHECK_TIMEOUT) vvp -n $(CHECK_OUT)/scan_shift/sim +vectors=$(CHECK_OUT)/scan_shift/vectors.txt \
	  | tee -a $(CHECK_OUT)/scan_shift.log
	grep -q '^scan_shift: PASS' $(CHECK_OUT)/scan_shift.log

# UNKNOWN OUTPUTS AFTER RESET
# Reads the netlist, the macro models and the IDCODE that the TAP's RTL declares.
x_after_reset: $(CELL_MODELS) $(CHECK_NETLIST)
	mkdir -p $(CHECK_OUT)/x_after_reset
	python3 scripts/tap_idcode.py $(CHECK_TAP_RTL) > $(CHECK_OUT)/x_after_reset/idcode.txt
	$(call compile,$(CHECK_OUT)/x_after_reset/sim,x_after_reset_tb)
	$(CHECK_TIMEOUT) vvp -n $(CHECK_OUT)/x_after_reset/sim +idcode=$$(cat $(CHECK_OUT)/x_after_reset/idcode.txt) \
	  | tee $(CHECK_OUT)/x_after_reset.log
	grep -q '^x_after_reset: PASS' $(CHECK_OUT)/x_after_reset.log

# MBIST ON THE NETLIST
# Reads the netlist, the macro models and the MBIST protocol, which it plays through the TAP. The clean run must pass
# every macro. The second run holds read bit 37 of both lanes' upper context macros at 1 and must fail those two
# alone, which are fail bits 7 and 9.
MBIST_ARGS ?=
MBIST_FAULT := +fault_path=u_ctx_hi +fault_bit=37 +expect_fail=7,9
MBIST_VECTORS = $(CHECK_OUT)/mbist_netlist/vectors.txt

mbist_netlist: $(CELL_MODELS) $(CHECK_NETLIST)
	mkdir -p $(CHECK_OUT)/mbist_netlist
	python3 scripts/svf_vectors.py $(CHECK_SVF) $(MBIST_VECTORS) | tee $(CHECK_OUT)/mbist_netlist.log
	$(call compile,$(CHECK_OUT)/mbist_netlist/sim,mbist_tb,\
	  -P mbist_tb.MACROS=$$(grep -cE '^\s*(fakeram|fakeregfile)\w* ' $(CHECK_NETLIST)))
	$(CHECK_TIMEOUT) vvp -n $(CHECK_OUT)/mbist_netlist/sim +vectors=$(MBIST_VECTORS) $(MBIST_ARGS) \
	  | tee -a $(CHECK_OUT)/mbist_netlist.log
	$(CHECK_TIMEOUT) vvp -n $(CHECK_OUT)/mbist_netlist/sim +vectors=$(MBIST_VECTORS) $(MBIST_FAULT) \
	  | tee -a $(CHECK_OUT)/mbist_netlist.log
	test $$(grep -c '^mbist_netlist: PASS' $(CHECK_OUT)/mbist_netlist.log) -eq 2

# SLVT SHARE
# Reads the database.
slvt_share:
	mkdir -p $(CHECK_OUT)
	CHECK_ODB=$(CHECK_ODB) $(CHECK_TIMEOUT) $(OPENROAD) scripts/slvt_share.tcl | tee $(CHECK_OUT)/slvt_share.log
	grep -q '^slvt_share: PASS' $(CHECK_OUT)/slvt_share.log

# HOLD BUFFERS
# Reads the database and the logs of the stages that repair hold.
hold_buffers:
	mkdir -p $(CHECK_OUT)
	CHECK_ODB=$(CHECK_ODB) CHECK_HOLD_LOGS='$(CHECK_HOLD_LOGS)' $(CHECK_TIMEOUT) $(OPENROAD) scripts/hold_buffers.tcl \
	  | tee $(CHECK_OUT)/hold_buffers.log
	grep -q '^hold_buffers: PASS' $(CHECK_OUT)/hold_buffers.log

# SCAN CHAINS
# Reads the database and the scan chain report.
scan_chains:
	mkdir -p $(CHECK_OUT)
	CHECK_ODB=$(CHECK_ODB) CHECK_SCAN_REPORT=$(CHECK_SCAN_REPORT) $(CHECK_TIMEOUT) $(OPENROAD) scripts/scan_chains.tcl \
	  | tee $(CHECK_OUT)/scan_chains.log
	grep -q '^scan_chains: PASS' $(CHECK_OUT)/scan_chains.log

# LOCKUP LATCHES BY CAUSE
# Reads the database. Every chain is followed from its scan input, and each lockup latch is counted by what changes
# across it: the clock domain, the tree branch, or the clock gate within one branch.
lockup_causes:
	mkdir -p $(CHECK_OUT)
	CAUSES_ODB=$(CHECK_ODB) $(CHECK_TIMEOUT) $(OPENROAD) scripts/lockup_causes.tcl | tee $(CHECK_OUT)/lockup_causes.log
	grep -q '^Lockup latches by cause' $(CHECK_OUT)/lockup_causes.log

# CLOCK SLEW
# Reads CONSTRAINTS and, where they limit clock slew, the database and SPEF in each mode at both corners.
clock_slew:
	mkdir -p $(CHECK_OUT)
	CHECK_ODB=$(CHECK_ODB) $(if $(CHECK_SPEF),CHECK_SPEF=$(CHECK_SPEF)) $(if $(CHECK_SDCS),CHECK_SDCS='$(CHECK_SDCS)') \
	  $(CHECK_TIMEOUT) $(OPENROAD) scripts/clock_slew.tcl | tee $(CHECK_OUT)/clock_slew.log
	grep -qE '^clock_slew: (PASS|N/A)' $(CHECK_OUT)/clock_slew.log

# MACRO CLOCK PINS
# Every macro clock pin must stand 60 +/- 15 ps ahead of the registers' mean at SS on the extraction.
macro_clock:
	mkdir -p $(CHECK_OUT)
	OFFSETS_DB=$(CHECK_ODB) OFFSETS_SPEF=$(CHECK_SPEF) OFFSETS_OUT=$(CHECK_OUT)/macro_offsets.txt \
	  $(CHECK_TIMEOUT) $(OPENROAD) scripts/macro_offsets.tcl | tee $(CHECK_OUT)/macro_clock.log
	cat $(CHECK_OUT)/macro_offsets.txt
	grep -q '^macro_clock: PASS' $(CHECK_OUT)/macro_clock.log

# HAND-OFF VIEWS
# Reads the views that make views writes beside the database: the abstract against the database, the netlist on the
# cell and macro abstracts with each corner's model and SPEF, and each mode's SDC on the netlist. The slow model's
# port arcs are then held to the port budgets of the func and shift SDCs.
CHECK_VIEWS ?= $(dir $(CHECK_ODB))
VIEW_CHECKS := views_abstract views_netlist views_sdc port_budgets
.PHONY: views_check $(VIEW_CHECKS)

views_check:
	$(MAKE) --no-print-directory -k $(VIEW_CHECKS)

views_abstract:
	mkdir -p $(CHECK_OUT)
	CHECK_ODB=$(CHECK_ODB) CHECK_VIEWS=$(CHECK_VIEWS) $(CHECK_TIMEOUT) $(OPENROAD) scripts/views_abstract.tcl \
	  | tee $(CHECK_OUT)/views_abstract.log
	grep -q '^views_abstract: PASS' $(CHECK_OUT)/views_abstract.log

views_netlist:
	mkdir -p $(CHECK_OUT)
	CHECK_VIEWS=$(CHECK_VIEWS) $(CHECK_TIMEOUT) $(OPENROAD) scripts/views_netlist.tcl | tee $(CHECK_OUT)/views_netlist.log
	grep -q '^views_netlist: PASS' $(CHECK_OUT)/views_netlist.log

# Each mode is read in a session of its own. Every unconstrained endpoint needs a written reason in CHECK_REASONS.
CHECK_MODES ?= $(MODES)
CHECK_REASONS ?= $(CONSTRAINTS)/unconstrained.txt

views_sdc:
	mkdir -p $(CHECK_OUT)
	rm -f $(CHECK_OUT)/views_sdc.log
	for mode in $(CHECK_MODES); do \
	  CHECK_VIEWS=$(CHECK_VIEWS) CHECK_MODE=$$mode VIEW_MODES='$(MODES)' CHECK_REASONS=$(CHECK_REASONS) \
	    $(CHECK_TIMEOUT) $(OPENROAD) scripts/views_sdc.tcl | tee -a $(CHECK_OUT)/views_sdc.log; \
	done
	test $$(grep -c '^views_sdc: PASS' $(CHECK_OUT)/views_sdc.log) -eq $(words $(CHECK_MODES))

port_budgets:
	mkdir -p $(CHECK_OUT)
	python3 scripts/port_budgets.py $(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(CHECK_VIEWS)rhea_ess_$(corner).lib) \
	  --sdc func=$(CHECK_VIEWS)rhea_ess_func.sdc --sdc shift=$(CHECK_VIEWS)rhea_ess_shift.sdc \
	  --config signoff/rhea_ess.common.toml | tee $(CHECK_OUT)/port_budgets.log

# BAD INPUTS
# Each case gives one check a bad input from tests/cases and expects it to fail for the reason given.
# $(call expect_failure,CHECK,VARIABLES,REASON)
comma := ,
expect_failure = ! $(MAKE) --no-print-directory $(1) CHECK_OUT=$(CHECK_CASES) $(2) \
  && grep -q '$(3)' $(CHECK_CASES)/$(1).log && echo "$(1): failed as expected ($(3))"
CASE_ENV = CHECK_ODB=$(CHECK_ODB) CHECK_CASES=$(CHECK_CASES)
# $(call view_case,CASE,VIEW) makes a views folder that links every view but VIEW, which tests/cases/CASE.sed edits.
view_case = rm -rf $(CHECK_CASES)/$(1) && mkdir -p $(CHECK_CASES)/$(1) \
  && ln -s $(abspath $(CHECK_VIEWS))/rhea_ess* $(CHECK_CASES)/$(1)/ && rm $(CHECK_CASES)/$(1)/$(2) \
  && sed -f tests/cases/$(1).sed $(CHECK_VIEWS)$(2) > $(CHECK_CASES)/$(1)/$(2)

checks_cases: $(CELL_MODELS)
	mkdir -p $(CHECK_CASES)
	sed -f tests/cases/scan_report_missing_flop.sed $(CHECK_SCAN_REPORT) > $(CHECK_CASES)/scan_report_missing_flop.tsv
	python3 scripts/write_stil.py $(CHECK_CASES)/scan_report_missing_flop.tsv $(CHECK_NETLIST) \
	  $(CHECK_CASES)/stil_chain_short.stil
	$(call expect_failure,scan_shift,CHECK_STIL=$(CHECK_CASES)/stil_chain_short.stil,scan_out\[3\] differs from the protocol)
	sed -f tests/cases/stil_chains_swapped.sed $(CHECK_STIL) > $(CHECK_CASES)/stil_chains_swapped.stil
	$(call expect_failure,scan_shift,CHECK_STIL=$(CHECK_CASES)/stil_chains_swapped.stil,scan cell states differ)
	$(call expect_failure,scan_chains,CHECK_SCAN_REPORT=$(CHECK_CASES)/scan_report_missing_flop.tsv,differs from the report)
	$(CASE_ENV) $(OPENROAD) tests/cases/scan_chains_no_lockup.tcl
	$(call expect_failure,scan_chains,CHECK_ODB=$(CHECK_CASES)/scan_chains_no_lockup.odb \
	  CHECK_SCAN_REPORT=$(CHECK_SCAN_REPORT),has no lockup latch)
	$(CASE_ENV) $(OPENROAD) tests/cases/x_after_reset_cut_reset.tcl
	$(call expect_failure,x_after_reset,CHECK_NETLIST=$(CHECK_CASES)/x_after_reset_cut_reset.v,^x_after_reset: FAIL)
	sed -f tests/cases/tap_other_idcode.sed $(CHECK_TAP_RTL) > $(CHECK_CASES)/tap_other_idcode.sv
	$(call expect_failure,x_after_reset,CHECK_TAP_RTL=$(CHECK_CASES)/tap_other_idcode.sv,IDCODE read)
	sed -f tests/cases/tap_no_idcode.sed $(CHECK_TAP_RTL) > $(CHECK_CASES)/tap_no_idcode.sv
	! python3 scripts/tap_idcode.py $(CHECK_CASES)/tap_no_idcode.sv 2> $(CHECK_CASES)/tap_no_idcode.log
	grep -q '0 times' $(CHECK_CASES)/tap_no_idcode.log && echo "tap_idcode: failed as expected (no IDCODE_VALUE)"
	$(call expect_failure,mbist_netlist,MBIST_ARGS='$(shell cat tests/cases/mbist_stuck_bank2.args)',FAIL$(comma) fail bits)
	sed -f tests/cases/svf_wrong_status.sed $(CHECK_SVF) > $(CHECK_CASES)/svf_wrong_status.svf
	$(call expect_failure,mbist_netlist,CHECK_SVF=$(CHECK_CASES)/svf_wrong_status.svf,FAIL$(comma) MBIST_STATUS flags)
	$(CASE_ENV) $(OPENROAD) tests/cases/slvt_share_swap.tcl
	$(call expect_failure,slvt_share,CHECK_ODB=$(CHECK_CASES)/slvt_share_swap.odb,^slvt_share: FAIL)
	$(CASE_ENV) $(OPENROAD) tests/cases/hold_buffers_margin.tcl | tee $(CHECK_CASES)/hold_buffers_margin.log
	$(call expect_failure,hold_buffers,CHECK_ODB=$(CHECK_CASES)/hold_buffers_margin.odb \
	  CHECK_HOLD_LOGS=$(CHECK_CASES)/hold_buffers_margin.log,not under 8%)
	# The placement log stands for a stage that logged no hold repair beside a database that holds hold buffers.
	$(call expect_failure,hold_buffers,CHECK_HOLD_LOGS=$(FLOW_BUILD)/logs/4_place.log,disagree on whether)
	$(call expect_failure,clock_slew,CHECK_SDCS=func=tests/cases/clock_slew_tight.sdc,^clock_slew: FAIL)
	$(CASE_ENV) $(OPENROAD) tests/cases/lockup_causes_open_chain.tcl
	$(call expect_failure,lockup_causes,CHECK_ODB=$(CHECK_CASES)/lockup_causes_open_chain.odb,0 scan inputs after)
	$(CASE_ENV) $(OPENROAD) tests/cases/macro_clock_on_root.tcl
	$(call expect_failure,macro_clock,CHECK_ODB=$(CHECK_CASES)/macro_clock_on_root.odb CHECK_SPEF=$(CHECK_SPEF),outside 60 +/- 15 ps)
	$(MAKE) --no-print-directory views_cases

# Bad views. Each case but the first is a views folder in which one view is edited.
.PHONY: views_cases
views_cases:
	mkdir -p $(CHECK_CASES)
	! VIEW_BUMPS=tests/cases/bump_off_die.tcl VIEW_LEF=$(CHECK_CASES)/bump_off_die.lef $(OPENROAD) flow/abstract.tcl \
	  | tee $(CHECK_CASES)/bump_off_die.log
	grep -q 'pad at (100, 150) um has no VDD strap' $(CHECK_CASES)/bump_off_die.log && echo "abstract: failed as expected"
	$(call view_case,lef_missing_pin,rhea_ess.lef)
	$(call expect_failure,views_abstract,CHECK_VIEWS=$(CHECK_CASES)/lef_missing_pin/,port tdo has no pin)
	$(call view_case,liberty_input_tdo,rhea_ess_typical.lib)
	$(call expect_failure,views_netlist,CHECK_VIEWS=$(CHECK_CASES)/liberty_input_tdo/,differs from the netlist)
	$(call view_case,sdc_unknown_port,rhea_ess_func.sdc)
	$(call expect_failure,views_sdc,CHECK_VIEWS=$(CHECK_CASES)/sdc_unknown_port/ CHECK_MODES=func,func: [0-9]* warnings)
	$(call view_case,sdc_shift_scan_en_port,rhea_ess_shift.sdc)
	$(call expect_failure,views_sdc,CHECK_VIEWS=$(CHECK_CASES)/sdc_shift_scan_en_port/ \
	  CHECK_MODES=shift,shift: [0-9]* unconstrained endpoints without a written reason)
	sed -f tests/cases/unconstrained_no_reason.sed $(CHECK_REASONS) > $(CHECK_CASES)/unconstrained_no_reason.txt
	$(call expect_failure,views_sdc,CHECK_REASONS=$(CHECK_CASES)/unconstrained_no_reason.txt \
	  CHECK_MODES=mbist,mbist: [0-9]* unconstrained endpoints without a written reason)
	sed -f tests/cases/unconstrained_stale.sed $(CHECK_REASONS) > $(CHECK_CASES)/unconstrained_stale.txt
	$(call expect_failure,views_sdc,CHECK_REASONS=$(CHECK_CASES)/unconstrained_stale.txt \
	  CHECK_MODES=func,matches no unconstrained endpoint)
	$(call view_case,liberty_slow_ready,rhea_ess_slow.lib)
	$(call expect_failure,port_budgets,CHECK_VIEWS=$(CHECK_CASES)/liberty_slow_ready/,output ray_in_ready .* FAIL)
