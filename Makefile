SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# FLOW SETTINGS
NUM_CORES := 8
FLOW_BUILD := build/flow
ORFS_MAKE = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk
# The platform sets DONT_USE_CELLS with '=', so only the command line can add DFFHQx4, which has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

include flow/config.mk
export NUM_CORES FLOW_BUILD DONT_USE_CELLS

RTL := $(VERILOG_FILES)

# STAGE KEYS
# A stage reruns only when the content of its inputs changes: its key is a hash of them and of the key before it.
hash = $(firstword $(shell cat $(1) | sha256sum))
SYNTH_KEY := $(call hash,$(RTL) flow/config.mk flow/synth.tcl) $(DONT_USE_CELLS)
SYNTH_KEY := $(firstword $(shell echo '$(SYNTH_KEY)' | sha256sum))
FLOORPLAN_KEY := $(firstword $(shell echo '$(SYNTH_KEY) $(call hash,flow/settings.tcl flow/setup.tcl flow/floorplan.tcl)' | sha256sum))
PDN_KEY := $(firstword $(shell echo $(FLOORPLAN_KEY) $(call hash,flow/pdn.tcl) | sha256sum))
PLACE_KEY := $(firstword $(shell echo '$(PDN_KEY) $(call hash,flow/place.tcl constraints/*.sdc) $(DONT_USE_CELLS)' | sha256sum))

stamp = $(FLOW_BUILD)/keys/$(1)-$(2)
OPENROAD = openroad -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan pdn place check_floorplan check_floorplan_cases

synth: $(call stamp,synth,$(SYNTH_KEY))
floorplan: $(call stamp,floorplan,$(FLOORPLAN_KEY))
pdn: $(call stamp,pdn,$(PDN_KEY))
place: $(call stamp,place,$(PLACE_KEY))

# SYNTHESIS
$(call stamp,synth,$(SYNTH_KEY)):
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/keys/synth-*
	mkdir -p $(FLOW_BUILD)/keys $(FLOW_BUILD)/logs
	$(ORFS_MAKE) DONT_USE_CELLS='$(DONT_USE_CELLS)' NUM_CORES=$(NUM_CORES) \
	  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs RESULTS_DIR=$(CURDIR)/$(FLOW_BUILD)/synth \
	  LOG_DIR=$(CURDIR)/$(FLOW_BUILD)/logs REPORTS_DIR=$(CURDIR)/$(FLOW_BUILD)/reports \
	  $(CURDIR)/$(FLOW_BUILD)/synth/1_2_yosys.v
	cp $(FLOW_BUILD)/synth/1_2_yosys.v $(FLOW_BUILD)/synth/1_synth.v
	touch $@

# FLOORPLAN, POWER GRID AND PLACEMENT
$(call stamp,floorplan,$(FLOORPLAN_KEY)): $(call stamp,synth,$(SYNTH_KEY))
	rm -f $(FLOW_BUILD)/keys/floorplan-*
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/2_floorplan.log
	touch $@

$(call stamp,pdn,$(PDN_KEY)): $(call stamp,floorplan,$(FLOORPLAN_KEY))
	rm -f $(FLOW_BUILD)/keys/pdn-*
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/logs/3_pdn.log
	touch $@

# A constraint that matches nothing stops placement, as does an unconstrained endpoint in place.tcl.
$(call stamp,place,$(PLACE_KEY)): $(call stamp,pdn,$(PDN_KEY))
	rm -f $(FLOW_BUILD)/keys/place-*
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/4_place.log
	! grep -E '\[WARNING STA-(036[0-9]|0471)\]' $(FLOW_BUILD)/logs/4_place.log
	touch $@

# FLOORPLAN CHECK
check_floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# Each case is a bad input that the check must reject.
check_floorplan_cases: place
	! CHECK_SETTINGS=tests/cases/floorplan_wrong_settings.tcl $(OPENROAD) scripts/check_floorplan.tcl
	$(OPENROAD) tests/cases/floorplan_wrong_macro.tcl
	! CHECK_PLACED=$(FLOW_BUILD)/tests/floorplan_wrong_macro.odb $(OPENROAD) scripts/check_floorplan.tcl
