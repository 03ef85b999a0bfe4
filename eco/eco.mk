# METAL ECOS
# rtl/, tb/, model/, constraints/ and the own benches stay as release 1.2 has them, so that make rebuilds its database.
# An ECO applies its patches, in the order listed and from the repository root, to a copy of the sources in
# build/NAME, and any hunk that does not apply exactly stops the target. Its script then rewires spare cells of the
# final database of the build that it follows.
#
# ECO 2 (release 1.2.1) follows release 1.2: a swap sees a first beat still in the voxel pipeline, the clk domain's
# reset is asserted at a clock edge, and the macro derates carry on-chip variation.
# ECO 1 (release 1.3) follows ECO 2 and carries its patches: the lost flag of volume records and IDCODE version 2.
ECO_COPIED := rtl tb model constraints scripts tests design.json
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO1_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/eco1/*.patch))
ECO2_BASE ?= $(FLOW_BUILD)
ECO2_BASE_KEY := $(FINAL_KEY)
ECO2_BASE_STAMP = $(ECO2_BASE)/keys/final-$(FINAL_KEY)
ECO2_HOLD_LOGS = $(ECO2_BASE)/logs/4_cts.log $(ECO2_BASE)/logs/5_route.log $(ECO2_BASE)/logs/6_eco.log

# $(call eco_rules,NAME,name) defines the sources, reference netlist, layout, views and checks of one ECO from
# NAME_PATCHES, NAME_BASE, NAME_BASE_KEY, NAME_BASE_STAMP and NAME_HOLD_LOGS. The script is eco/name.tcl.
define eco_rules
$(1)_BUILD := $$(patsubst %/,%,$$(dir $$(FLOW_BUILD)))/$(2)
$(1)_ROOT := $$(abspath $$($(1)_BUILD))
$(1)_RTL := $$(patsubst $$(PROJECT_ROOT)/rtl/%,$$($(1)_ROOT)/rtl/%,$$(RTL))
$(1)_SOURCES_KEY := $$(call hash,$$(shell find $$(ECO_COPIED) -type f | sort) $$($(1)_PATCHES))
$(1)_RTL_PATCHES := $$(shell grep -l '^+++ b/rtl/' $$($(1)_PATCHES) /dev/null)
$(1)_SYNTH_KEY := $$(firstword $$(shell echo '$$(SYNTH_KEY) $$(call hash,/dev/null $$($(1)_RTL_PATCHES))' | sha256sum))
# The layout reads the RTL and the SDC files; the written reasons for unconstrained endpoints serve the checks alone.
$(1)_LAYOUT_PATCHES := $$(shell grep -l '^+++ b/\(rtl/\|constraints/.*\.sdc\)' $$($(1)_PATCHES) /dev/null)
$(1)_KEY := $$(firstword $$(shell echo $$($(1)_BASE_KEY) $$(call hash,/dev/null eco/$(2).tcl eco/eco_lib.tcl \
  eco/eco_slack.tcl eco/eco_final.tcl flow/corners.tcl flow/settings.tcl flow/clock_trim.tcl flow/scan_report.tcl \
  flow/reroute.tcl flow/route_check.tcl flow/route_repair.tcl eco/eco_repair.tcl $$($(1)_LAYOUT_PATCHES)) | sha256sum))
$(1)_SOURCES_STAMP := $$($(1)_BUILD)/keys/sources-$$($(1)_SOURCES_KEY)
$(1)_SYNTH_STAMP := $$($(1)_BUILD)/keys/synth-$$($(1)_SYNTH_KEY)
$(1)_STAMP := $$($(1)_BUILD)/keys/eco-$$($(1)_KEY)

.PHONY: $(2)_sources $(2)_synth $(2) $(2)_views $(2)_checks

$(2)_sources: $$($(1)_SOURCES_STAMP)
$(2)_synth: $$($(1)_SYNTH_STAMP)
$(2): $$($(1)_STAMP)

# Sign-off reads every path of a design file from the repository root, so the copy's design file names the copy.
$$($(1)_SOURCES_STAMP):
	rm -rf $$(addprefix $$($(1)_BUILD)/,$$(ECO_COPIED)) $$($(1)_BUILD)/keys/sources-*
	mkdir -p $$($(1)_BUILD)/keys
	cp -r $$(ECO_COPIED) $$($(1)_BUILD)/
	for patch in $$($(1)_PATCHES); do \
	  patch -d $$($(1)_BUILD) -p1 -f --fuzz=0 --no-backup-if-mismatch -r - -i $$(CURDIR)/$$$$patch || exit 1; \
	done
	python3 scripts/rebase_design.py $$($(1)_BUILD) $$(ECO_COPIED)
	touch $$@

# The patched RTL through the base's synthesis settings is the reference for equivalence. The copy is an order-only
# prerequisite, so a new bench or model patch copies the sources again but does not synthesise again.
$$($(1)_SYNTH_STAMP): | $$($(1)_SOURCES_STAMP)
	rm -rf $$($(1)_BUILD)/synth $$($(1)_BUILD)/keys/synth-*
	mkdir -p $$($(1)_BUILD)/logs
	$$(ORFS_MAKE) DONT_USE_CELLS='$$(DONT_USE_CELLS)' NUM_CORES=$$(NUM_CORES) VERILOG_FILES='$$($(1)_RTL)' \
	  WORK_HOME=$$($(1)_ROOT)/orfs RESULTS_DIR=$$($(1)_ROOT)/synth \
	  LOG_DIR=$$($(1)_ROOT)/logs REPORTS_DIR=$$($(1)_ROOT)/reports \
	  $$($(1)_ROOT)/synth/1_2_yosys.v
	cp $$($(1)_BUILD)/synth/1_2_yosys.v $$($(1)_BUILD)/synth/1_synth.v
	touch $$@

# The script writes the ECO's routed database in build/name/final. The router's checker then reads the whole block,
# and the nets of markers between nets are routed again with every cell and filler kept, in up to three rounds, of
# which any marker left stops the target. eco/eco_final.tcl then writes the DEF, netlist, scan chain report, spare
# map and SPEF beside it, where the stream puts the GDS.
$$($(1)_STAMP): $$($(1)_BASE_STAMP) | $$($(1)_SOURCES_STAMP)
	rm -rf $$($(1)_BUILD)/final $$($(1)_BUILD)/keys/eco-*
	mkdir -p $$($(1)_BUILD)/keys $$($(1)_BUILD)/logs $$($(1)_BUILD)/reports
	FLOW_BUILD=$$($(1)_BASE) ECO_BUILD=$$($(1)_BUILD) $$(OPENROAD) eco/$(2).tcl 2>&1 \
	  | tee $$($(1)_BUILD)/logs/6_$(2).log
	$$(call route_clean,$$($(1)_BUILD)/final/6_final.odb,6_$(2),$$($(1)_BUILD),eco/eco_repair.tcl)
	FLOW_BUILD=$$($(1)_BASE) ECO_BUILD=$$($(1)_BUILD) $$(OPENROAD) eco/eco_final.tcl 2>&1 \
	  | tee $$($(1)_BUILD)/logs/6_$(2)_final.log
	$$(call stream_gds,$$($(1)_ROOT))
	touch $$@

# The base's rules, run on the ECO's build with its own constraints, benches and TAP. The ECO adds no buffer, so the
# hold buffer check reads the logs of the stages of release 1.2 that repaired hold.
$(2)_views: $$($(1)_STAMP) | $$($(1)_SOURCES_STAMP)
	$$(MAKE) --no-print-directory views FLOW_BUILD=$$($(1)_BUILD) $(1)_BASE=$$($(1)_BASE) \
	  VIEWS_SOURCE=$$($(1)_STAMP) TAP_RTL=$$($(1)_BUILD)/rtl/tap_ctrl.sv CONSTRAINTS=$$($(1)_BUILD)/constraints

$(2)_checks: $(2)_views
	$$(MAKE) --no-print-directory checks FLOW_BUILD=$$($(1)_BUILD) $(1)_BASE=$$($(1)_BASE) \
	  CHECK_OUT=$$($(1)_BUILD)/checks CHECK_TAP_RTL=$$($(1)_BUILD)/rtl/tap_ctrl.sv \
	  CHECK_HOLD_LOGS='$$($(1)_HOLD_LOGS)' CHECK_BENCHES=$$($(1)_BUILD)/scripts CONSTRAINTS=$$($(1)_BUILD)/constraints
endef

$(eval $(call eco_rules,ECO2,eco2))

ECO1_BASE ?= $(ECO2_BUILD)
ECO1_BASE_KEY := $(ECO2_KEY)
ECO1_BASE_STAMP = $(ECO1_BASE)/keys/eco-$(ECO2_KEY)
ECO1_HOLD_LOGS = $(ECO2_HOLD_LOGS)
$(eval $(call eco_rules,ECO1,eco1))

# ECO 2'S RESET CHECK ON RELEASE 1.2
# The patched reset check must fail on release 1.2's netlist, whose rst_n drops ray_in_ready and seg_out_valid
# between clock edges.
.PHONY: eco2_checks_cases
eco2_checks_cases: $(ECO2_SOURCES_STAMP) $(ECO2_BASE_STAMP) $(CELL_MODELS)
	mkdir -p $(ECO2_BUILD)/checks_cases
	! $(MAKE) --no-print-directory x_after_reset CHECK_OUT=$(ECO2_BUILD)/checks_cases CHECK_BENCHES=$(ECO2_BUILD)/scripts \
	  CHECK_NETLIST=$(ECO2_BASE)/final/6_final.v CHECK_TAP_RTL=$(ECO2_BUILD)/rtl/tap_ctrl.sv
	grep -q 'changed away from a clk edge' $(ECO2_BUILD)/checks_cases/x_after_reset.log
	@echo "x_after_reset: failed as expected on release 1.2's netlist"

# ECO 2'S BENCH ON RELEASE 1.2
# The patched bench's run swap_pending plays the swap behind a first beat still in the voxel pipeline. Verilator
# builds it with ECO 2's bench, model and macro models twice: on release 1.2's RTL, where it must report that a swap
# did not wait for the pending volume, and on the patched RTL, where it must report no failure. The kit's clock gate
# is modelled by tests/cases/icg_model.sv.
ECO2_BENCH_CASES := $(ECO2_BUILD)/bench_cases
eco2_bench = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir $(1) --cc --main --exe --prefix Vbench --top-module rhea_tb \
  -o bench --x-initial unique --x-assign unique --build -j $(NUM_CORES) -I$(ECO2_BUILD)/tb/macros \
  -I$(ECO2_BUILD)/model -I$(ECO2_BUILD)/tb -I$(dir $(firstword $(2))) $(filter %/rhea_pkg.sv,$(2)) \
  $(ECO2_BUILD)/tb/macros/macro_fault_pkg.sv $(ECO2_BUILD)/model/rhea_model_pkg.sv $(ECO2_BUILD)/tb/rhea_stim_pkg.sv \
  $(filter-out %/macro_fault_pkg.sv,$(wildcard $(ECO2_BUILD)/tb/macros/*.sv)) tests/cases/icg_model.sv \
  $(filter-out %/rhea_pkg.sv,$(2)) $(ECO2_BUILD)/tb/rhea_tb.sv > $(1).log 2>&1 || { cat $(1).log; false; }; \
  $(1)/bench +verilator+seed+1 +test=swap_pending +period_ns=1.176 > $(1)_run.log 2>&1 || { cat $(1)_run.log; false; }

.PHONY: eco2_bench_cases
eco2_bench_cases: $(ECO2_SOURCES_STAMP)
	rm -rf $(ECO2_BENCH_CASES)
	mkdir -p $(ECO2_BENCH_CASES)
	$(call eco2_bench,$(ECO2_BENCH_CASES)/release_1_2,$(RTL))
	grep -q '^BENCH FAIL .*so the swap did not wait for the pending volume' $(ECO2_BENCH_CASES)/release_1_2_run.log
	@echo "swap_pending: failed as expected on release 1.2's RTL:"
	@grep -m 3 '^BENCH FAIL' $(ECO2_BENCH_CASES)/release_1_2_run.log
	$(call eco2_bench,$(ECO2_BENCH_CASES)/release_1_2_1,$(ECO2_RTL))
	grep -qx 'BENCH PASS' $(ECO2_BENCH_CASES)/release_1_2_1_run.log
	! grep -q 'FAIL' $(ECO2_BENCH_CASES)/release_1_2_1_run.log
	@echo "swap_pending: passed on release 1.2.1's RTL"

# ECO 2'S MUTANT PROOFS
# The survivors of ECO 2's draw are release 1.2's mutants of the gate's test pin, the queue shift and newest, so the
# same proofs and cases run on the patched copy, whose builder miter drives first_ahead as the top level does. A swap
# that ignores first_ahead must fail the builder proof.
.PHONY: eco2_mutant_proofs
eco2_mutant_proofs: PROOF_ROOT := $(ECO2_BUILD)
eco2_mutant_proofs: PROOFS_BUILD := $(PROOFS_BUILD)/eco2
eco2_mutant_proofs: $(ECO2_SOURCES_STAMP)
	$(MAKE) --no-print-directory gate_test_pin queue_shift_tail newest_complete mutant_proofs_cases \
	  PROOF_ROOT=$(PROOF_ROOT) PROOFS_BUILD=$(PROOFS_BUILD)
	! ( $(call builder_proof,swap_without_first_ahead,$(PROOF_CASES)/proof_swap_without_first_ahead.sed) )
	grep -q 'DONE (FAIL' $(PROOFS_BUILD)/swap_without_first_ahead/sby.log
	@echo "swap_without_first_ahead: failed as expected ($$(grep -o 'failed assertion .*' $(PROOFS_BUILD)/swap_without_first_ahead/sby.log | tail -1))"

# ECO MARKER REPAIR ON A BAD INPUT
# A marker report that an earlier round also held, at a pin of ECO 2's OAI22 spare, makes the flow's repair mirror
# that cell, and eco/eco_repair.tcl must then stop. It runs on a copy of ECO 2's final database.
.PHONY: eco_repair_cases
eco_repair_cases: $(ECO2_STAMP)
	mkdir -p $(ECO2_BUILD)/repair_case/reports $(ECO2_BUILD)/repair_case/logs
	cp $(ECO2_BUILD)/final/6_final.odb $(ECO2_BUILD)/repair_case/kept_marker.odb
	! FLOW_BUILD=$(ECO2_BUILD)/repair_case REPAIR_DB=$(ECO2_BUILD)/repair_case/kept_marker.odb \
	  ROUTE_MARKERS=tests/cases/eco_repair_kept_marker.rpt REPAIR_EARLIER=tests/cases/eco_repair_kept_marker.rpt \
	  REPAIR_STEM=kept_marker $(OPENROAD) eco/eco_repair.tcl 2>&1 | tee $(ECO2_BUILD)/repair_case/kept_marker.log
	grep -q '^ECO repair: cell spare_20_oai added, moved or changed' $(ECO2_BUILD)/repair_case/kept_marker.log
	@echo "eco_repair: stopped as expected on a mirrored cell"
