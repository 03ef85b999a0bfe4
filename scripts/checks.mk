# PROJECT CHECKS
# These cover the targets that sign-off does not measure. They judge the final build: the database that the sign-off
# configuration names, and the netlist, scan chain report and SPEF that flow/final.tcl writes beside it. Each CHECK_
# variable can name other files, such as the placed database.
CHECKS := scan_shift x_after_reset mbist_netlist slvt_share hold_buffers scan_chains clock_slew
CHECKS_BUILD := build/checks
CHECK_OUT ?= $(CHECKS_BUILD)
CHECK_CASES := $(CHECKS_BUILD)/cases
CHECK_TIMEOUT := timeout 30m

CHECK_ODB ?= $(FLOW_BUILD)/final/6_final.odb
CHECK_NETLIST ?= $(dir $(CHECK_ODB))6_final.v
CHECK_SCAN_REPORT ?= $(dir $(CHECK_ODB))scan_chains.tsv
CHECK_SPEF ?= $(wildcard $(dir $(CHECK_ODB))6_final.spef)
CHECK_HOLD_LOGS ?= $(FLOW_BUILD)/logs/4_cts.log $(FLOW_BUILD)/logs/5_route.log $(FLOW_BUILD)/logs/6_eco.log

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

# $(call compile,OUTPUT,TESTBENCH,OPTIONS) builds a testbench on the netlist under test.
compile = iverilog -g2012 -I scripts $(3) -s $(2) -o $(1) $(MACRO_MODELS) scripts/$(2).sv $(CELL_MODELS) \
  $(CHECK_NETLIST) > $(1).log 2>&1 || { cat $(1).log; false; }

# NETLIST OF A FLOW DATABASE
# For a database that the flow writes no netlist for, such as build/flow/4_place.odb.
$(CHECKS_BUILD)/netlist/%.v: $(FLOW_BUILD)/%.odb
	mkdir -p $(@D)
	CHECK_ODB=$< CHECK_NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl

# SCAN SHIFT
# Reads the netlist, the macro models and the scan chain report.
scan_shift: $(CELL_MODELS) $(CHECK_NETLIST)
	mkdir -p $(CHECK_OUT)/scan_shift
	python3 scripts/scan_expect.py $(CHECK_SCAN_REPORT) $(CHECK_OUT)/scan_shift/scan_chains.svh \
	  | tee $(CHECK_OUT)/scan_shift.log
	$(call compile,$(CHECK_OUT)/scan_shift/sim,scan_shift_tb,-I $(CHECK_OUT)/scan_shift)
	$(CHECK_TIMEOUT) vvp -n $(CHECK_OUT)/scan_shift/sim | tee -a $(CHECK_OUT)/scan_shift.log
	grep -q '^scan_shift: PASS' $(CHECK_OUT)/scan_shift.log

# UNKNOWN OUTPUTS AFTER RESET
# Reads the netlist and the macro models.
x_after_reset: $(CELL_MODELS) $(CHECK_NETLIST)
	mkdir -p $(CHECK_OUT)/x_after_reset
	$(call compile,$(CHECK_OUT)/x_after_reset/sim,x_after_reset_tb)
	$(CHECK_TIMEOUT) vvp -n $(CHECK_OUT)/x_after_reset/sim | tee $(CHECK_OUT)/x_after_reset.log
	grep -q '^x_after_reset: PASS' $(CHECK_OUT)/x_after_reset.log

# MBIST ON THE NETLIST
# Reads the netlist and the macro models. The clean run must pass every macro. The second run holds read bit 37 of
# lane 1's upper context macro at 1 and must fail that macro alone, which is fail bit 9.
MBIST_ARGS ?=
MBIST_FAULT := +fault_path=gen_lane[1].u_lane.u_ctx_hi +fault_bit=37 +expect_fail=9

mbist_netlist: $(CELL_MODELS) $(CHECK_NETLIST)
	mkdir -p $(CHECK_OUT)/mbist_netlist
	$(call compile,$(CHECK_OUT)/mbist_netlist/sim,mbist_tb,\
	  -P mbist_tb.MACROS=$$(grep -cE '^\s*(fakeram|fakeregfile)\w* ' $(CHECK_NETLIST)))
	$(CHECK_TIMEOUT) vvp -n $(CHECK_OUT)/mbist_netlist/sim $(MBIST_ARGS) | tee $(CHECK_OUT)/mbist_netlist.log
	$(CHECK_TIMEOUT) vvp -n $(CHECK_OUT)/mbist_netlist/sim $(MBIST_FAULT) | tee -a $(CHECK_OUT)/mbist_netlist.log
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

# CLOCK SLEW
# Reads constraints/ and, where they limit clock slew, the database and SPEF in each mode at both corners.
clock_slew:
	mkdir -p $(CHECK_OUT)
	CHECK_ODB=$(CHECK_ODB) $(if $(CHECK_SPEF),CHECK_SPEF=$(CHECK_SPEF)) $(if $(CHECK_SDCS),CHECK_SDCS='$(CHECK_SDCS)') \
	  $(CHECK_TIMEOUT) $(OPENROAD) scripts/clock_slew.tcl | tee $(CHECK_OUT)/clock_slew.log
	grep -qE '^clock_slew: (PASS|N/A)' $(CHECK_OUT)/clock_slew.log

# BAD INPUTS
# Each case gives one check a bad input from tests/cases and expects it to fail for the reason given.
# $(call expect_failure,CHECK,VARIABLES,REASON)
comma := ,
expect_failure = ! $(MAKE) --no-print-directory $(1) CHECK_OUT=$(CHECK_CASES) $(2) \
  && grep -q '$(3)' $(CHECK_CASES)/$(1).log && echo "$(1): failed as expected ($(3))"
CASE_ENV = CHECK_ODB=$(CHECK_ODB) CHECK_CASES=$(CHECK_CASES)

checks_cases: $(CELL_MODELS)
	mkdir -p $(CHECK_CASES)
	sed -f tests/cases/scan_report_missing_flop.sed $(CHECK_SCAN_REPORT) > $(CHECK_CASES)/scan_report_missing_flop.tsv
	$(call expect_failure,scan_shift,CHECK_SCAN_REPORT=$(CHECK_CASES)/scan_report_missing_flop.tsv,^scan_shift: FAIL)
	$(call expect_failure,scan_chains,CHECK_SCAN_REPORT=$(CHECK_CASES)/scan_report_missing_flop.tsv,differs from the report)
	$(CASE_ENV) $(OPENROAD) tests/cases/scan_chains_no_lockup.tcl
	$(call expect_failure,scan_chains,CHECK_ODB=$(CHECK_CASES)/scan_chains_no_lockup.odb \
	  CHECK_SCAN_REPORT=$(CHECK_SCAN_REPORT),has no lockup latch)
	$(CASE_ENV) $(OPENROAD) tests/cases/x_after_reset_cut_reset.tcl
	$(call expect_failure,x_after_reset,CHECK_NETLIST=$(CHECK_CASES)/x_after_reset_cut_reset.v,^x_after_reset: FAIL)
	$(call expect_failure,mbist_netlist,MBIST_ARGS='$(shell cat tests/cases/mbist_stuck_bank2.args)',FAIL$(comma) fail bits)
	$(CASE_ENV) $(OPENROAD) tests/cases/slvt_share_swap.tcl
	$(call expect_failure,slvt_share,CHECK_ODB=$(CHECK_CASES)/slvt_share_swap.odb,^slvt_share: FAIL)
	$(CASE_ENV) $(OPENROAD) tests/cases/hold_buffers_margin.tcl | tee $(CHECK_CASES)/hold_buffers_margin.log
	$(call expect_failure,hold_buffers,CHECK_ODB=$(CHECK_CASES)/hold_buffers_margin.odb \
	  CHECK_HOLD_LOGS=$(CHECK_CASES)/hold_buffers_margin.log,not under 8%)
	# The placement log stands for a stage that logged no hold repair beside a database that holds hold buffers.
	$(call expect_failure,hold_buffers,CHECK_HOLD_LOGS=$(FLOW_BUILD)/logs/4_place.log,disagree on whether)
	$(call expect_failure,clock_slew,CHECK_SDCS=func=tests/cases/clock_slew_tight.sdc,^clock_slew: FAIL)
