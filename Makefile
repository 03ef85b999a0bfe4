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
PDN_KEY := $(firstword $(shell echo $(FLOORPLAN_KEY) $(call hash,flow/pdn.tcl flow/pdn_grid.tcl) | sha256sum))
PLACE_KEY := $(firstword $(shell echo '$(PDN_KEY) $(call hash,flow/place.tcl flow/spares.tcl flow/scan.tcl flow/scan_report.tcl flow/spare_map.tcl constraints/*.sdc) $(DONT_USE_CELLS)' | sha256sum))
CTS_KEY := $(firstword $(shell echo $(PLACE_KEY) $(call hash,flow/corners.tcl flow/clock_trim.tcl flow/cts.tcl) | sha256sum))
ROUTE_KEY := $(firstword $(shell echo $(CTS_KEY) $(call hash,flow/route.tcl) | sha256sum))
CLEAN_KEY := $(firstword $(shell echo $(ROUTE_KEY) $(call hash,flow/reroute.tcl flow/route_check.tcl flow/route_repair.tcl) | sha256sum))
ECO_KEY := $(firstword $(shell echo $(CLEAN_KEY) $(call hash,flow/extract.tcl flow/eco.tcl flow/skew_trim.tcl flow/clock_trim.tcl flow/lockup.tcl flow/scan_report.tcl) | sha256sum))
FINAL_KEY := $(firstword $(shell echo $(ECO_KEY) $(call hash,flow/final.tcl flow/skew_trim.tcl flow/scan_report.tcl flow/spare_map.tcl) | sha256sum))

stamp = $(FLOW_BUILD)/keys/$(1)-$(2)
OPENROAD = openroad -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan pdn place cts route clean_route eco final check_floorplan check_floorplan_cases

synth: $(call stamp,synth,$(SYNTH_KEY))
floorplan: $(call stamp,floorplan,$(FLOORPLAN_KEY))
pdn: $(call stamp,pdn,$(PDN_KEY))
place: $(call stamp,place,$(PLACE_KEY))
cts: $(call stamp,cts,$(CTS_KEY))
route: $(call stamp,route,$(ROUTE_KEY))
clean_route: $(call stamp,clean,$(CLEAN_KEY))
eco: $(call stamp,eco,$(ECO_KEY))
final: $(call stamp,final,$(FINAL_KEY))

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

# CLOCK TREE, ROUTING AND ECO
$(call stamp,cts,$(CTS_KEY)): $(call stamp,place,$(PLACE_KEY))
	rm -f $(FLOW_BUILD)/keys/cts-*
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/logs/4_cts.log
	touch $@

# $(call route_clean,DATABASE,STEM[,BUILD,REPAIR]) checks the whole of a routed database for router markers, and
# routes the nets that the markers between nets name again, in up to three rounds, each of which holds out the places
# of every earlier round's markers (flow/route_repair.tcl). A database with such markers left stops the flow; markers
# within one net are counted in the check's log (flow/reroute.tcl). Reports and logs go to BUILD (by default
# FLOW_BUILD), and REPAIR=eco/eco_repair.tcl keeps every cell and filler of a metal ECO.
route_clean = earlier=; for round in 0 1 2 3; do \
	  report=$(or $(3),$(FLOW_BUILD))/reports/$(2)_check_$$round.rpt; \
	  CHECK_ROUTE_DB=$(1) CHECK_ROUTE_REPORT=$$report \
	    $(OPENROAD) flow/route_check.tcl 2>&1 | tee $(or $(3),$(FLOW_BUILD))/logs/$(2)_check_$$round.log; \
	  grep -q '^Route check between nets: 0$$' $(or $(3),$(FLOW_BUILD))/logs/$(2)_check_$$round.log && exit 0; \
	  test $$round -lt 3 || { echo "$(2): router markers between nets left after three repairs"; exit 1; }; \
	  FLOW_BUILD=$(or $(3),$(FLOW_BUILD)) REPAIR_DB=$(1) ROUTE_MARKERS=$$report \
	    REPAIR_EARLIER="$$earlier" REPAIR_STEM=$(2)_repair_$$round \
	    $(OPENROAD) $(or $(4),flow/route_repair.tcl) 2>&1 | tee $(or $(3),$(FLOW_BUILD))/logs/$(2)_repair_$$round.log || exit 1; \
	  earlier="$$earlier $$report"; \
	done

$(call stamp,route,$(ROUTE_KEY)): $(call stamp,cts,$(CTS_KEY))
	rm -f $(FLOW_BUILD)/keys/route-*
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_route.log
	touch $@

# The marker check and repair work on a copy of the routed database, so that a change to them starts again from it.
$(call stamp,clean,$(CLEAN_KEY)): $(call stamp,route,$(ROUTE_KEY))
	rm -f $(FLOW_BUILD)/keys/clean-*
	cp $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_3_clean.odb
	$(call route_clean,$(FLOW_BUILD)/5_3_clean.odb,5_clean)
	touch $@

$(call stamp,eco,$(ECO_KEY)): $(call stamp,clean,$(CLEAN_KEY))
	rm -f $(FLOW_BUILD)/keys/eco-*
	EXTRACT_DB=$(FLOW_BUILD)/5_3_clean.odb EXTRACT_SPEF=$(FLOW_BUILD)/eco/5_clean.spef \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_extract.log
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_eco.log
	$(call route_clean,$(FLOW_BUILD)/6_eco.odb,6_eco)
	touch $@

# FINAL DATABASE AND GDS
# The fakeram and fakeregfile macros have no layout, so the stream leaves their cells empty.
# $(call stream_gds,BUILD) streams BUILD/final/6_final.def to BUILD/final/6_final.gds.
stream_gds = $(ORFS_MAKE) WORK_HOME=$(1)/orfs RESULTS_DIR=$(1)/final OBJECTS_DIR=$(1)/objects LOG_DIR=$(1)/logs \
  REPORTS_DIR=$(1)/reports GDS_ALLOW_EMPTY='fake.*' do-gds

$(call stamp,final,$(FINAL_KEY)): $(call stamp,eco,$(ECO_KEY))
	rm -f $(FLOW_BUILD)/keys/final-* $(FLOW_BUILD)/final/6_*.gds
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_final.log
	$(call stream_gds,$(CURDIR)/$(FLOW_BUILD))
	touch $@

# HAND-OFF VIEWS
# Each Liberty view is written in a session of its own, since with several corners loaded the fast view takes
# the slow corner's clock-to-output.
VIEW_CORNERS := slow typical fast
MODES := func shift capture mbist
VIEWS := $(FLOW_BUILD)/final
# The stage whose database the views are written from. An ECO's build names its own.
VIEWS_SOURCE ?= $(call stamp,final,$(FINAL_KEY))
VIEW_BUMPS ?= flow/bumps.tcl
# The constraints that the views are written from. An ECO's build names its patched copy.
CONSTRAINTS ?= constraints
export CONSTRAINTS
.PHONY: gds lef lib netlist spef sdc stil svf views

gds: $(VIEWS)/rhea_ess.gds
netlist: $(VIEWS)/rhea_ess.v
lef: $(VIEWS)/rhea_ess.lef
lib: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rhea_ess_$(corner).lib)
spef: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rhea_ess_$(corner).spef)
sdc: $(foreach mode,$(MODES),$(VIEWS)/rhea_ess_$(mode).sdc)
stil: $(VIEWS)/rhea_ess.stil
svf: $(VIEWS)/rhea_ess_mbist.svf
views: gds lef lib netlist spef sdc stil svf

# The GDS and SPEF are copies of the final stage's own files under their hand-off names. The kit has one set of
# extraction rules, so the SPEF of each corner is a link to the one extraction.
$(VIEWS)/rhea_ess.gds: $(VIEWS_SOURCE)
	cp -f $(VIEWS)/6_final.gds $@

$(VIEWS)/rhea_ess.v: $(VIEWS_SOURCE) flow/netlist_view.tcl
	$(OPENROAD) flow/netlist_view.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_netlist.log

$(VIEWS)/rhea_ess.spef: $(VIEWS_SOURCE)
	cp -f $(VIEWS)/6_final.spef $@

$(VIEWS)/rhea_ess_%.spef: $(VIEWS)/rhea_ess.spef
	ln -sf rhea_ess.spef $@

# The supply pins are the M9 straps under the chip's bump pads. A pad with no strap of its rail stops the abstract.
$(VIEWS)/rhea_ess.lef: $(VIEWS_SOURCE) flow/abstract.tcl flow/settings.tcl $(VIEW_BUMPS)
	VIEW_BUMPS=$(VIEW_BUMPS) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_abstract.log

# Each mode is read in a session of its own, since one SDC's case analysis would stay in force for the next.
$(VIEWS)/rhea_ess_%.sdc: $(VIEWS_SOURCE) flow/mode_sdc.tcl $(CONSTRAINTS)/%.sdc $(CONSTRAINTS)/clocks.sdc \
  $(CONSTRAINTS)/ports.sdc
	VIEW_MODE=$* $(OPENROAD) flow/mode_sdc.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_sdc_$*.log

$(VIEWS)/rhea_ess_%.lib: $(VIEWS_SOURCE) $(VIEWS)/rhea_ess_%.spef flow/timing_view.tcl \
  $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/clocks.sdc $(CONSTRAINTS)/ports.sdc
	VIEW_CORNER=$* $(OPENROAD) flow/timing_view.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_view_$*.log

# TEST PROTOCOLS
# The scan protocol is written from the final stage's scan chain report, and the MBIST protocol counts the macros
# of the final netlist. The MBIST protocol and the reset check expect the IDCODE that the build's own TAP RTL
# declares, so a build from patched RTL names its copy here.
TAP_RTL ?= $(filter %/tap_ctrl.sv,$(RTL))

$(VIEWS)/rhea_ess.stil: $(VIEWS_SOURCE) scripts/write_stil.py
	python3 scripts/write_stil.py $(VIEWS)/scan_chains.tsv $(VIEWS)/6_final.v $@

$(VIEWS)/rhea_ess_mbist.svf: $(VIEWS_SOURCE) scripts/write_svf.py scripts/tap_idcode.py $(TAP_RTL)
	python3 scripts/write_svf.py $(VIEWS)/6_final.v $(TAP_RTL) $@

# LAYOUT PICTURE
# runs/layout.png is made from the final database by this target. It builds no stage, since a build from another
# commit would otherwise be rebuilt under this checkout's stage keys.
.PHONY: picture
picture: $(FLOW_BUILD)/final/6_final.odb
	PICTURE_DB=$(FLOW_BUILD)/final/6_final.odb PICTURE_SHAPES=$(FLOW_BUILD)/final/layout_shapes.txt \
	  $(OPENROAD) scripts/layout_picture.tcl
	PICTURE_SHAPES=$(FLOW_BUILD)/final/layout_shapes.txt PICTURE_PNG=runs/layout.png \
	  QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py

# WORST PATHS
# runs/worst_paths.txt is cut from the sign-off timing reports of flow run RUN by this target.
.PHONY: worst_paths
worst_paths:
	test -n "$(RUN)"
	python3 scripts/worst_paths.py $(FLOW_BUILD)/signoff $(RUN) runs/worst_paths.txt

# MACRO CLOCK OFFSETS
# The registers' skew and each macro clock pin's offset from their mean at SS and FF, on the final database and its
# extraction. make checks judges the same report (macro_clock in scripts/checks.mk).
.PHONY: macro_offsets
macro_offsets:
	mkdir -p $(FLOW_BUILD)/reports
	OFFSETS_DB=$(FLOW_BUILD)/final/6_final.odb OFFSETS_SPEF=$(FLOW_BUILD)/final/6_final.spef \
	  OFFSETS_OUT=$(FLOW_BUILD)/reports/macro_offsets.txt $(OPENROAD) scripts/macro_offsets.tcl; \
	  status=$$?; cat $(FLOW_BUILD)/reports/macro_offsets.txt; exit $$status

# SIGN-OFF
# Every stage is built again from synthesis before the sign-off run, which empties its own folder.
.PHONY: signoff clean_flow
-include scripts/checks.mk
-include scripts/power.mk
-include scripts/proofs.mk
include eco/eco.mk

clean_flow:
	rm -rf $(FLOW_BUILD)/keys $(FLOW_BUILD)/synth $(FLOW_BUILD)/final $(FLOW_BUILD)/eco $(FLOW_BUILD)/objects \
	  $(FLOW_BUILD)/[2-6]_*.odb $(ECO2_BUILD) $(ECO1_BUILD)

# Each run applies sign-off's release bars, among them that its main figures lie within 2% of runs/signoff.csv.
# Sign-off records no figures in a release run (run 24 stopped with SIGNOFF ERROR on --release with --record), so the
# record is written before, by `make signoff_record` on a build of the same sources, and committed. The project's own
# checks run after each sign-off whatever its verdict, and the target fails if any does.
# `make signoff` signs off release 1.2.1: it rebuilds release 1.2's database, lays ECO 2 on it and runs
# `make eco2_signoff`. Release 1.2 and ECO 2 share the design's name, and so its record, which holds release 1.2.1's
# figures: release 1.2's own run (`make release_signoff`) compares with release 1.2's record, the file at 0bd204f.
SIGNOFF_JOBS := 14

.PHONY: release_signoff eco2_signoff signoff_record eco2_signoff_record
signoff: clean_flow
	$(MAKE) eco2_signoff

release_signoff: views
	status=0; \
	signoff run signoff/rhea_ess.toml -D build=$(FLOW_BUILD) --out $(FLOW_BUILD)/signoff --release \
	  -j $(SIGNOFF_JOBS) || status=$$?; \
	$(MAKE) checks || status=1; \
	exit $$status

eco2_signoff: eco2_synth eco2_views
	status=0; \
	signoff run signoff/rhea_ess_eco2.toml -D build=$(ECO2_BASE) -D eco=$(ECO2_BUILD) --out $(ECO2_BUILD)/signoff \
	  --release -j $(SIGNOFF_JOBS) || status=$$?; \
	$(MAKE) eco2_checks || status=1; \
	$(MAKE) eco2_checks_cases || status=1; \
	$(MAKE) eco_repair_cases || status=1; \
	exit $$status

# A sign-off run on the build as it stands, which writes its figures to runs/signoff.csv. RECORD_ONLY=CHECKS renews
# only those checks' figures.
signoff_record:
	signoff run signoff/rhea_ess.toml -D build=$(FLOW_BUILD) --out $(FLOW_BUILD)/signoff_record --record \
	  $(if $(RECORD_ONLY),--only $(RECORD_ONLY)) -j $(SIGNOFF_JOBS)

eco2_signoff_record:
	signoff run signoff/rhea_ess_eco2.toml -D build=$(ECO2_BASE) -D eco=$(ECO2_BUILD) --out $(ECO2_BUILD)/signoff_record \
	  --record $(if $(RECORD_ONLY),--only $(RECORD_ONLY)) -j $(SIGNOFF_JOBS)

# FLOORPLAN CHECK
check_floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# Each case is a bad input that the check must reject.
check_floorplan_cases: place
	! CHECK_SETTINGS=tests/cases/floorplan_wrong_settings.tcl $(OPENROAD) scripts/check_floorplan.tcl
	$(OPENROAD) tests/cases/floorplan_wrong_macro.tcl
	! CHECK_PLACED=$(FLOW_BUILD)/tests/floorplan_wrong_macro.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(OPENROAD) tests/cases/spares_open_group.tcl
	! CHECK_PLACED=$(FLOW_BUILD)/tests/spares_open_group.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  | tee $(FLOW_BUILD)/tests/spares_open_group.log
	grep -q '^FAIL spares/groups' $(FLOW_BUILD)/tests/spares_open_group.log
	grep -q '^FAIL spares/ties' $(FLOW_BUILD)/tests/spares_open_group.log
	grep -q '^FAIL spares/supplies' $(FLOW_BUILD)/tests/spares_open_group.log

# CONTINUOUS INTEGRATION
# The README's test command: the bench, mutants and coverage on RTL and on ECO 2's patched copy, ECO 2's swap bench
# on release 1.2's RTL, the mutant proofs on both, the flow through placement, the early sign-off on the placed database and the floorplan check with its bad
# cases and the chain check.
CI_BUILD := build/ci
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci ci_function ci_eco2_function ci_early ci_scan_chains

ci: ci_function ci_eco2_function eco2_bench_cases mutant_proofs eco2_mutant_proofs place ci_early check_floorplan \
  check_floorplan_cases ci_scan_chains route_check_cases

# The route check's reading of a marker report: a report with markers within one net only passes, one with a marker
# between nets or one that cannot be read fails.
route_check_cases:
	mkdir -p $(CI_BUILD)/route_check
	for case in within between; do \
	  MARKER_REPORT=tests/cases/markers_$$case.rpt $(OPENROAD) scripts/marker_count.tcl \
	    > $(CI_BUILD)/route_check/$$case.log || exit 1; \
	  cat $(CI_BUILD)/route_check/$$case.log; \
	done
	grep -q '^Route check between nets: 0$$' $(CI_BUILD)/route_check/within.log
	! grep -q '^Route check between nets: 0$$' $(CI_BUILD)/route_check/between.log
	! MARKER_REPORT=tests/cases/markers_unreadable.rpt $(OPENROAD) scripts/marker_count.tcl

ci_function:
	signoff run signoff/rhea_ess.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_BUILD)/function

# The same checks on ECO 2's patched copy of the sources.
ci_eco2_function: eco2_sources
	signoff run signoff/rhea_ess_eco2.toml -D eco=$(ECO2_BUILD) --only $(CI_FUNCTION_CHECKS) --out $(CI_BUILD)/eco2_function

ci_early: place
	signoff run signoff/rhea_ess.toml -D build=$(FLOW_BUILD) --early $(FLOW_BUILD)/4_place.odb --out $(CI_BUILD)/early

# Chain balance, lockup latches and link lengths on the placed database.
ci_scan_chains: place
	$(MAKE) --no-print-directory scan_chains CHECK_ODB=$(FLOW_BUILD)/4_place.odb \
	  CHECK_SCAN_REPORT=$(FLOW_BUILD)/reports/scan_chains.tsv CHECK_OUT=$(CI_BUILD)/checks
