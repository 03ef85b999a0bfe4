# TEST POWER
# Power at TT in MBIST and in scan shift. The two netlist benches dump their activity, MBIST over 3000 clk cycles in
# the middle of the march and shift over the second and third loads of the scan protocol, and scripts/test_power.tcl
# reads each dump with the netlist, the SPEF and the SDC of its mode. The figures are collected in power.txt.
POWER_OUT ?= build/test_power
POWER_SPEF ?= $(dir $(CHECK_ODB))6_final.spef
POWER_STA = POWER_NETLIST=$(CHECK_NETLIST) POWER_SPEF=$(POWER_SPEF) $(CHECK_TIMEOUT) \
  sta -no_splash -threads 2 -exit scripts/test_power.tcl

.PHONY: test_power power_shift power_mbist test_power_cases

test_power: $(CELL_MODELS) $(CHECK_NETLIST)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 2 power_shift power_mbist
	POWER_STATE=mbist POWER_SDC=constraints/mbist.sdc POWER_VCD=$(POWER_OUT)/mbist/activity.vcd \
	  POWER_SCOPE=mbist_tb/dut $(POWER_STA) > $(POWER_OUT)/mbist_power.log 2>&1 \
	  || { grep '^test_power' $(POWER_OUT)/mbist_power.log; false; }
	POWER_STATE=shift POWER_SDC=constraints/shift.sdc POWER_VCD=$(POWER_OUT)/shift/activity.vcd \
	  POWER_SCOPE=scan_shift_tb/dut $(POWER_STA) > $(POWER_OUT)/shift_power.log 2>&1 \
	  || { grep '^test_power' $(POWER_OUT)/shift_power.log; false; }
	grep -h '^test_power' $(POWER_OUT)/mbist_power.log $(POWER_OUT)/shift_power.log | tee $(POWER_OUT)/power.txt

# ACTIVITY OF EACH MODE
# Each bench must still pass with the dump on, so that the activity comes from a run that played its protocol. The
# MBIST window must also close before mbist_done rises.
POWER_MBIST_ARGS ?=

power_mbist:
	mkdir -p $(POWER_OUT)/mbist
	python3 scripts/svf_vectors.py $(CHECK_SVF) $(POWER_OUT)/mbist/vectors.txt > $(POWER_OUT)/mbist.log
	$(call compile,$(POWER_OUT)/mbist/sim,mbist_tb,\
	  -P mbist_tb.MACROS=$$(grep -cE '^\s*(fakeram|fakeregfile)\w* ' $(CHECK_NETLIST)))
	$(CHECK_TIMEOUT) vvp -n $(POWER_OUT)/mbist/sim +vectors=$(POWER_OUT)/mbist/vectors.txt \
	  +vcd=$(POWER_OUT)/mbist/activity.vcd $(POWER_MBIST_ARGS) >> $(POWER_OUT)/mbist.log
	grep -q '^mbist_netlist: PASS' $(POWER_OUT)/mbist.log
	grep -q '^mbist_netlist: activity dumped .* done not yet risen' $(POWER_OUT)/mbist.log

power_shift:
	mkdir -p $(POWER_OUT)/shift
	python3 scripts/stil_vectors.py $(CHECK_STIL) $(POWER_OUT)/shift > $(POWER_OUT)/shift.log
	$(call compile,$(POWER_OUT)/shift/sim,scan_shift_tb,-I $(POWER_OUT)/shift)
	$(CHECK_TIMEOUT) vvp -n $(POWER_OUT)/shift/sim +vectors=$(POWER_OUT)/shift/vectors.txt \
	  +vcd=$(POWER_OUT)/shift/activity.vcd >> $(POWER_OUT)/shift.log
	grep -q '^scan_shift: PASS' $(POWER_OUT)/shift.log

# BAD INPUTS
# These read the MBIST activity that test_power writes. The MBIST activity under another instance name annotates no pin of the design, which must stop the script. A window
# that starts 4500 cycles into the march runs past its end and must fail the MBIST dump.
test_power_cases:
	mkdir -p $(POWER_OUT)/cases
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power_mbist POWER_OUT=$(POWER_OUT)/cases \
	  POWER_MBIST_ARGS='$(shell cat tests/cases/power_window_after_done.args)'
	grep 'done already risen' $(POWER_OUT)/cases/mbist.log
	sed -f tests/cases/power_vcd_wrong_scope.sed $(POWER_OUT)/mbist/activity.vcd > $(POWER_OUT)/cases/wrong_scope.vcd
	! POWER_STATE=mbist POWER_SDC=constraints/mbist.sdc POWER_VCD=$(POWER_OUT)/cases/wrong_scope.vcd \
	  POWER_SCOPE=mbist_tb/dut $(POWER_STA) > $(POWER_OUT)/cases/wrong_scope.log 2>&1
	grep '^test_power: FAIL, mbist: .* annotates 0 of' $(POWER_OUT)/cases/wrong_scope.log
	rm $(POWER_OUT)/cases/wrong_scope.vcd
