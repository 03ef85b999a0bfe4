# MUTANT PROOFS
# Each proof compares the RTL with one mutated copy that a sed script makes, and so shows that the
# mutant changes nothing at the ports. The copies, logs and traces go under PROOFS_BUILD.
# PROOF_ROOT is the tree whose rtl/ and tests/ the proofs read, the checkout or an ECO's patched copy.
PROOFS_BUILD := build/proofs
PROOF_ROOT := .
PROOF_RTL = $(PROOF_ROOT)/rtl
PROOF_CASES = $(PROOF_ROOT)/tests/cases
PROOF_FOLDER = $(PROOF_CASES)/proofs
PROOF_TIMEOUT := timeout 30m
SBY_PASSED := DONE (PASS
LANE_PROOFS := slot_path_accept
LANE_MITER_PROOFS := queue_shift_tail gate_test_pin
BUILDER_PROOFS := newest_complete

.PHONY: mutant_proofs mutant_proofs_cases $(LANE_PROOFS) $(LANE_MITER_PROOFS) $(BUILDER_PROOFS)

mutant_proofs: $(LANE_PROOFS) $(LANE_MITER_PROOFS) $(BUILDER_PROOFS) mutant_proofs_cases

# $(call mutant_copy,NAME,RTL,SED,COPY) writes the copy, which must differ from the RTL in its module
# name and in the one mutated line.
mutant_copy = rm -rf $(PROOFS_BUILD)/$(1) && mkdir -p $(PROOFS_BUILD)/$(1) \
  && sed -f $(3) $(2) > $(PROOFS_BUILD)/$(1)/$(4) \
  && test $$(diff $(2) $(PROOFS_BUILD)/$(1)/$(4) | grep -c '^>') -eq 2

# $(call run_sby,NAME,SBY,DONE) runs PROOF_FOLDER/SBY.sby in the folder of NAME and needs DONE in
# its log.
run_sby = sed -e 's|@ROOT@|$(abspath $(PROOF_ROOT))|' -e 's|@WORK@|$(abspath $(PROOFS_BUILD)/$(1))|' \
     $(PROOF_FOLDER)/$(2).sby > $(PROOFS_BUILD)/$(1)/$(2).sby \
  && SECONDS=0 && $(PROOF_TIMEOUT) sby -f $(PROOFS_BUILD)/$(1)/$(2).sby > $(PROOFS_BUILD)/$(1)/sby.log \
  && grep -q '$(3)' $(PROOFS_BUILD)/$(1)/sby.log

# TRAVERSAL LANE
# $(call lane_copies,NAME,SED) writes the lane and the copy that SED makes, both on one clock and with
# the proof view.
lane_view = { sed -f $(PROOF_FOLDER)/lane_copy.sed $(1) && cat $(PROOF_FOLDER)/lane_view.sv; } > $(2)
lane_copies = $(call mutant_copy,$(1),$(PROOF_RTL)/trav_lane.sv,$(2),trav_lane_base.sv) \
  && $(call lane_view,$(PROOF_RTL)/trav_lane.sv,$(PROOFS_BUILD)/$(1)/trav_lane.sv) \
  && $(call lane_view,$(PROOFS_BUILD)/$(1)/trav_lane_base.sv,$(PROOFS_BUILD)/$(1)/trav_lane_mutant.sv)

# $(call lane_proof,NAME,SED,BLACKLIST) proves the lane equal to the copy that SED makes, by induction
# over the signals of one name, leaving out those in BLACKLIST.
lane_proof = $(call lane_copies,$(1),$(2)) \
  && cp $(3) $(PROOFS_BUILD)/$(1)/blacklist \
  && SECONDS=0 && PROOF_WORK=$(PROOFS_BUILD)/$(1) PROOF_ROOT=$(PROOF_ROOT) $(PROOF_TIMEOUT) yosys -q \
     -l $(PROOFS_BUILD)/$(1)/proof.log -c $(PROOF_FOLDER)/lane_equiv.tcl > /dev/null \
  && grep -q 'Equivalence successfully proven' $(PROOFS_BUILD)/$(1)/proof.log \
  && echo "$(1): proved equivalent in $$SECONDS s ($$(grep -o '[0-9]* are proven' $(PROOFS_BUILD)/$(1)/proof.log | tail -1) signals)"

slot_path_accept:
	$(call lane_proof,$@,$(PROOF_FOLDER)/$@.sed,$(PROOF_FOLDER)/$@.blacklist)

# $(call lane_miter_proof,NAME,SED,MITER) proves the lane equal to the copy that SED makes, by
# k-induction on MITER.sv and its invariants, where a copy may differ in state that no output reads.
lane_miter_proof = $(call lane_copies,$(1),$(2)) \
  && $(call run_sby,$(1),$(3),successful proof by k-induction) \
  && echo "$(1): proved equivalent by k-induction in $$SECONDS s"

queue_shift_tail:
	$(call lane_miter_proof,$@,$(PROOF_FOLDER)/$@.sed,queue_miter)

# $(call lane_step_check,NAME,SED,CHECK) shows, by one BMC step from any state, that the S4 and S5
# logic of the lane and of the copy that SED makes agree, as a miter that assumes it needs.
lane_step_check = $(call lane_copies,$(1),$(2)) \
  && $(call run_sby,$(1),$(3),$(SBY_PASSED)) \
  && echo "$(1): S4 and S5 logic alike from any state in $$SECONDS s"

# $(call mbist_protocol_proof,NAME,SEDS) proves by PDR that the MBIST engine, as the SEDS make it, and
# the ray front end keep the protocol that idle_clock_miter assumes at lane 1.
mbist_protocol_proof = rm -rf $(PROOFS_BUILD)/$(1) && mkdir -p $(PROOFS_BUILD)/$(1) \
  && sed $(foreach script,$(2),-f $(script)) $(PROOF_RTL)/mbist_ctrl.sv > $(PROOFS_BUILD)/$(1)/mbist_ctrl.sv \
  && $(call run_sby,$(1),mbist_protocol,$(SBY_PASSED)) \
  && echo "$(1): MBIST protocol at lane 1 proved in $$SECONDS s"

# The clock gate of this copy runs while the lane is idle, so a ray can take slot 1 where the lane
# gives it slot 0. The miter relates the copies up to that swap.
gate_test_pin:
	$(call mbist_protocol_proof,$@_mbist,$(PROOF_FOLDER)/mbist_copy.sed)
	$(call lane_step_check,$@_step,$(PROOF_FOLDER)/$@.sed,idle_clock_step)
	$(call lane_miter_proof,$@,$(PROOF_FOLDER)/$@.sed,idle_clock_miter)

# PYRAMID BUILDER
# $(call builder_proof,NAME,SED) proves the builder, fed by the voxel ingress and reducer, equal to
# the copy that SED makes, by k-induction on builder_miter.sv and its invariants.
builder_proof = $(call mutant_copy,$(1),$(PROOF_RTL)/pyramid_builder.sv,$(2),pyramid_builder_mutant.sv) \
  && $(call run_sby,$(1),builder,successful proof by k-induction) \
  && echo "$(1): proved equivalent by k-induction in $$SECONDS s"

newest_complete:
	$(call builder_proof,$@,$(PROOF_FOLDER)/$@.sed)

# CASES
# A mutant that changes what the block does must fail the same proof.
mutant_proofs_cases:
	! ( $(call lane_proof,proof_ready_queue_bit,$(PROOF_CASES)/proof_ready_queue_bit.sed,$(PROOF_FOLDER)/slot_path_accept.blacklist) )
	grep -q 'unproven \$$equiv cells' $(PROOFS_BUILD)/proof_ready_queue_bit/proof.log
	@echo "proof_ready_queue_bit: failed as expected ($$(grep -o 'Found [0-9]* unproven .*' $(PROOFS_BUILD)/proof_ready_queue_bit/proof.log | tail -1))"
	! ( $(call lane_miter_proof,queue_miter_ready_bit,$(PROOF_CASES)/proof_ready_queue_bit.sed,queue_miter) )
	grep -q 'DONE (FAIL' $(PROOFS_BUILD)/queue_miter_ready_bit/sby.log
	@echo "queue_miter_ready_bit: failed as expected ($$(grep -o 'failed assertion .*' $(PROOFS_BUILD)/queue_miter_ready_bit/sby.log | tail -1))"
	! ( $(call lane_miter_proof,idle_clock_without_dispatch,$(PROOF_CASES)/proof_enable_without_dispatch.sed,idle_clock_miter) )
	grep -q 'DONE (FAIL' $(PROOFS_BUILD)/idle_clock_without_dispatch/sby.log
	@echo "idle_clock_without_dispatch: failed as expected ($$(grep -o 'failed assertion .*' $(PROOFS_BUILD)/idle_clock_without_dispatch/sby.log | tail -1))"
	! ( $(call lane_step_check,idle_clock_segment_depth,$(PROOF_CASES)/proof_segment_depth.sed,idle_clock_step) )
	grep -q 'DONE (FAIL' $(PROOFS_BUILD)/idle_clock_segment_depth/sby.log
	@echo "idle_clock_segment_depth: failed as expected ($$(grep -o 'failed assertion .*' $(PROOFS_BUILD)/idle_clock_segment_depth/sby.log | tail -1))"
	! ( $(call mbist_protocol_proof,mbist_protocol_no_write,$(PROOF_FOLDER)/mbist_copy.sed $(PROOF_CASES)/proof_march_no_write.sed) )
	grep -q 'DONE (FAIL' $(PROOFS_BUILD)/mbist_protocol_no_write/sby.log
	@echo "mbist_protocol_no_write: failed as expected ($$(grep -o 'failed assertion .*' $(PROOFS_BUILD)/mbist_protocol_no_write/sby.log | tail -1))"
	! ( $(call builder_proof,proof_complete_slot,$(PROOF_CASES)/proof_complete_slot.sed) )
	grep -q 'DONE (FAIL' $(PROOFS_BUILD)/proof_complete_slot/sby.log
	@echo "proof_complete_slot: failed as expected ($$(grep -o 'failed assertion .*' $(PROOFS_BUILD)/proof_complete_slot/sby.log | tail -1))"
