# ECO 1 SOURCES
# rtl/ and tb/ stay frozen. The ECO's patches apply, in name order and from the repository root, to a copy of
# the sources in ECO1_BUILD, and any hunk that does not apply exactly stops the target.
ECO1_BUILD := $(patsubst %/,%,$(dir $(FLOW_BUILD)))/eco1
ECO1_ROOT := $(abspath $(ECO1_BUILD))
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED := rtl tb model design.json
ECO1_RTL := $(patsubst $(PROJECT_ROOT)/rtl/%,$(ECO1_ROOT)/rtl/%,$(RTL))

ECO1_SOURCES_KEY := $(call hash,$(shell find $(ECO1_COPIED) -type f | sort) $(ECO1_PATCHES))
# Synthesis reads only the RTL, so only the patches that touch rtl/ join its key.
ECO1_RTL_PATCHES := $(shell grep -l '^+++ b/rtl/' $(ECO1_PATCHES) /dev/null)
ECO1_SYNTH_KEY := $(firstword $(shell echo '$(SYNTH_KEY) $(call hash,/dev/null $(ECO1_RTL_PATCHES))' | sha256sum))

eco1_stamp = $(ECO1_BUILD)/keys/$(1)-$(2)

.PHONY: eco1_sources eco1_synth

eco1_sources: $(call eco1_stamp,sources,$(ECO1_SOURCES_KEY))
eco1_synth: $(call eco1_stamp,synth,$(ECO1_SYNTH_KEY))

# Sign-off reads every path of a design file from the repository root, so the copy's design file names the copy.
$(call eco1_stamp,sources,$(ECO1_SOURCES_KEY)):
	rm -rf $(addprefix $(ECO1_BUILD)/,$(ECO1_COPIED)) $(ECO1_BUILD)/keys/sources-*
	mkdir -p $(ECO1_BUILD)/keys
	cp -r $(ECO1_COPIED) $(ECO1_BUILD)/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_BUILD) -p1 -f --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 scripts/rebase_design.py $(ECO1_BUILD) $(ECO1_COPIED)
	touch $@

# ECO 1 REFERENCE NETLIST
# The patched RTL through the base's synthesis settings, for equivalence against the ECO's netlist. The copy is an
# order-only prerequisite, so a new bench or model patch copies the sources again but does not synthesise again.
$(call eco1_stamp,synth,$(ECO1_SYNTH_KEY)): | $(call eco1_stamp,sources,$(ECO1_SOURCES_KEY))
	rm -rf $(ECO1_BUILD)/synth $(ECO1_BUILD)/keys/synth-*
	mkdir -p $(ECO1_BUILD)/logs
	$(ORFS_MAKE) DONT_USE_CELLS='$(DONT_USE_CELLS)' NUM_CORES=$(NUM_CORES) VERILOG_FILES='$(ECO1_RTL)' \
	  WORK_HOME=$(ECO1_ROOT)/orfs RESULTS_DIR=$(ECO1_ROOT)/synth \
	  LOG_DIR=$(ECO1_ROOT)/logs REPORTS_DIR=$(ECO1_ROOT)/reports \
	  $(ECO1_ROOT)/synth/1_2_yosys.v
	cp $(ECO1_BUILD)/synth/1_2_yosys.v $(ECO1_BUILD)/synth/1_synth.v
	touch $@

# ECO 1 STAGE
# The script rewires spare cells of release 1.2's final database and writes the ECO's database, netlist, scan chain
# report and SPEF in ECO1_BUILD/final, where the stream puts the GDS. The router's checker then reads the whole block,
# and any marker between nets stops the target; the ECO moves no cell, so there is no repair round with new fill. Release 1.2's build is ECO1_BASE, which the
# runs below on the ECO's build pass on, so that they find its final stage as it is.
ECO1_BASE ?= $(FLOW_BUILD)
ECO1_BASE_STAMP := $(ECO1_BASE)/keys/final-$(FINAL_KEY)
ECO1_KEY := $(firstword $(shell echo $(FINAL_KEY) $(call hash,eco/eco1.tcl flow/route_check.tcl) | sha256sum))

.PHONY: eco1 eco1_views eco1_checks

eco1: $(call eco1_stamp,eco,$(ECO1_KEY))

$(call eco1_stamp,eco,$(ECO1_KEY)): $(ECO1_BASE_STAMP)
	rm -rf $(ECO1_BUILD)/final $(ECO1_BUILD)/keys/eco-*
	mkdir -p $(ECO1_BUILD)/keys $(ECO1_BUILD)/logs
	FLOW_BUILD=$(ECO1_BASE) ECO1_BUILD=$(ECO1_BUILD) $(OPENROAD) eco/eco1.tcl 2>&1 | tee $(ECO1_BUILD)/logs/6_eco1.log
	CHECK_ROUTE_DB=$(ECO1_BUILD)/final/6_final.odb CHECK_ROUTE_REPORT=$(ECO1_BUILD)/reports/eco1_check.rpt \
	  $(OPENROAD) flow/route_check.tcl 2>&1 | tee $(ECO1_BUILD)/logs/6_eco1_check.log
	grep -q '^Route check between nets: 0$$' $(ECO1_BUILD)/logs/6_eco1_check.log
	$(call stream_gds,$(ECO1_ROOT))
	touch $@

# ECO 1 HAND-OFF VIEWS AND CHECKS
# The base's rules, run on the ECO's build. The MBIST protocol and the reset check take IDCODE from the patched TAP.
# The ECO adds no buffer, so the hold buffer check reads the logs of the stages of release 1.2 that repaired hold.
ECO1_TAP_RTL := $(ECO1_BUILD)/rtl/tap_ctrl.sv
ECO1_HOLD_LOGS := $(ECO1_BASE)/logs/4_cts.log $(ECO1_BASE)/logs/5_route.log $(ECO1_BASE)/logs/6_eco.log

eco1_views: $(call eco1_stamp,eco,$(ECO1_KEY)) | $(call eco1_stamp,sources,$(ECO1_SOURCES_KEY))
	$(MAKE) --no-print-directory views FLOW_BUILD=$(ECO1_BUILD) ECO1_BASE=$(ECO1_BASE) \
	  VIEWS_SOURCE=$(call eco1_stamp,eco,$(ECO1_KEY)) TAP_RTL=$(ECO1_TAP_RTL)

eco1_checks: eco1_views
	$(MAKE) --no-print-directory checks FLOW_BUILD=$(ECO1_BUILD) ECO1_BASE=$(ECO1_BASE) CHECK_OUT=$(ECO1_BUILD)/checks \
	  CHECK_TAP_RTL=$(ECO1_TAP_RTL) CHECK_HOLD_LOGS='$(ECO1_HOLD_LOGS)'
