# MUTANT PROOFS
# Each proof compares the RTL with one mutated copy that a sed script makes, and so shows that the
# mutant changes nothing at the ports. The copies, logs and traces go under PROOFS_BUILD.
PROOFS_BUILD := build/proofs
PROOF_TIMEOUT := timeout 30m
LANE_PROOFS := slot_path_accept
LANE_MITER_PROOFS := queue_shift_tail
BUILDER_PROOFS := newest_complete

.PHONY: mutant_proofs mutant_proofs_cases $(LANE_PROOFS) $(LANE_MITER_PROOFS) $(BUILDER_PROOFS)

mutant_proofs: $(LANE_PROOFS) $(LANE_MITER_PROOFS) $(BUILDER_PROOFS) mutant_proofs_cases

# $(call mutant_copy,NAME,RTL,SED,COPY) writes the copy, which must differ from the RTL in its module
# name and in the one mutated line.
mutant_copy = rm -rf $(PROOFS_BUILD)/$(1) && mkdir -p $(PROOFS_BUILD)/$(1) \
  && sed -f $(3) $(2) > $(PROOFS_BUILD)/$(1)/$(4) \
  && test $$(diff $(2) $(PROOFS_BUILD)/$(1)/$(4) | grep -c '^>') -eq 2

# TRAVERSAL LANE
# $(call lane_proof,NAME,SED,BLACKLIST) proves the lane equal to the copy that SED makes, by induction
# over the signals of one name, leaving out those in BLACKLIST.
lane_proof = $(call mutant_copy,$(1),rtl/trav_lane.sv,$(2),trav_lane_base.sv) \
  && sed -f tests/cases/proofs/lane_copy.sed rtl/trav_lane.sv > $(PROOFS_BUILD)/$(1)/trav_lane.sv \
  && sed -f tests/cases/proofs/lane_copy.sed $(PROOFS_BUILD)/$(1)/trav_lane_base.sv > $(PROOFS_BUILD)/$(1)/trav_lane_mutant.sv \
  && cp $(3) $(PROOFS_BUILD)/$(1)/blacklist \
  && SECONDS=0 && PROOF_WORK=$(PROOFS_BUILD)/$(1) $(PROOF_TIMEOUT) yosys -q -l $(PROOFS_BUILD)/$(1)/proof.log \
     -c tests/cases/proofs/lane_equiv.tcl > /dev/null \
  && grep -q 'Equivalence successfully proven' $(PROOFS_BUILD)/$(1)/proof.log \
  && echo "$(1): proved equivalent in $$SECONDS s ($$(grep -o '[0-9]* are proven' $(PROOFS_BUILD)/$(1)/proof.log | tail -1) signals)"

slot_path_accept:
	$(call lane_proof,$@,tests/cases/proofs/$@.sed,tests/cases/proofs/$@.blacklist)

# $(call lane_miter_proof,NAME,SED,MITER) proves the lane equal to the copy that SED makes, by
# k-induction on MITER.sv and its invariants, where a copy may differ in state that no output reads.
lane_miter_proof = $(call mutant_copy,$(1),rtl/trav_lane.sv,$(2),trav_lane_base.sv) \
  && sed -f tests/cases/proofs/lane_copy.sed rtl/trav_lane.sv > $(PROOFS_BUILD)/$(1)/trav_lane.sv \
  && sed -f tests/cases/proofs/lane_copy.sed $(PROOFS_BUILD)/$(1)/trav_lane_base.sv > $(PROOFS_BUILD)/$(1)/trav_lane_mutant.sv \
  && sed -e 's|@ROOT@|$(CURDIR)|' -e 's|@WORK@|$(abspath $(PROOFS_BUILD)/$(1))|' tests/cases/proofs/$(3).sby \
     > $(PROOFS_BUILD)/$(1)/$(3).sby \
  && SECONDS=0 && $(PROOF_TIMEOUT) sby -f $(PROOFS_BUILD)/$(1)/$(3).sby > $(PROOFS_BUILD)/$(1)/sby.log \
  && grep -q 'successful proof by k-induction' $(PROOFS_BUILD)/$(1)/sby.log \
  && echo "$(1): proved equivalent by k-induction in $$SECONDS s"

queue_shift_tail:
	$(call lane_miter_proof,$@,tests/cases/proofs/$@.sed,queue_miter)

# PYRAMID BUILDER
# $(call builder_proof,NAME,SED) proves the builder, fed by the voxel ingress and reducer, equal to
# the copy that SED makes, by k-induction on builder_miter.sv and its invariants.
builder_proof = $(call mutant_copy,$(1),rtl/pyramid_builder.sv,$(2),pyramid_builder_mutant.sv) \
  && sed -e 's|@ROOT@|$(CURDIR)|' -e 's|@WORK@|$(abspath $(PROOFS_BUILD)/$(1))|' tests/cases/proofs/builder.sby \
     > $(PROOFS_BUILD)/$(1)/builder.sby \
  && SECONDS=0 && $(PROOF_TIMEOUT) sby -f $(PROOFS_BUILD)/$(1)/builder.sby > $(PROOFS_BUILD)/$(1)/sby.log \
  && grep -q 'successful proof by k-induction' $(PROOFS_BUILD)/$(1)/sby.log \
  && echo "$(1): proved equivalent by k-induction in $$SECONDS s"

newest_complete:
	$(call builder_proof,$@,tests/cases/proofs/$@.sed)

# CASES
# A mutant that the bench catches must fail the same proof.
mutant_proofs_cases:
	! ( $(call lane_proof,proof_ready_queue_bit,tests/cases/proof_ready_queue_bit.sed,tests/cases/proofs/slot_path_accept.blacklist) )
	grep -q 'unproven \$$equiv cells' $(PROOFS_BUILD)/proof_ready_queue_bit/proof.log
	@echo "proof_ready_queue_bit: failed as expected ($$(grep -o 'Found [0-9]* unproven .*' $(PROOFS_BUILD)/proof_ready_queue_bit/proof.log | tail -1))"
	! ( $(call lane_miter_proof,queue_miter_ready_bit,tests/cases/proof_ready_queue_bit.sed,queue_miter) )
	grep -q 'DONE (FAIL' $(PROOFS_BUILD)/queue_miter_ready_bit/sby.log
	@echo "queue_miter_ready_bit: failed as expected ($$(grep -o 'failed assertion .*' $(PROOFS_BUILD)/queue_miter_ready_bit/sby.log | tail -1))"
	! ( $(call builder_proof,proof_complete_slot,tests/cases/proof_complete_slot.sed) )
	grep -q 'DONE (FAIL' $(PROOFS_BUILD)/proof_complete_slot/sby.log
	@echo "proof_complete_slot: failed as expected ($$(grep -o 'failed assertion .*' $(PROOFS_BUILD)/proof_complete_slot/sby.log | tail -1))"
