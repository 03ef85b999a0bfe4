set work $::env(PROOF_WORK)
set rtl $::env(PROOF_ROOT)/rtl
set proofs $::env(PROOF_ROOT)/tests/cases/proofs

# DESIGNS
yosys read_slang --no-implicit-memories --top trav_lane --top trav_lane_mutant $rtl/rhea_pkg.sv \
  $proofs/clock_enable.sv $proofs/regfile_box.sv $rtl/rf_128x64.sv $rtl/child_test.sv \
  $work/trav_lane.sv $work/trav_lane_mutant.sv
yosys proc
yosys flatten -nocleanup

# CONTEXT MACROS
# Their pins become ports. Both copies then read the same free words, which is sound because the
# proof also holds their pins equal.
foreach module {trav_lane trav_lane_mutant} {
  yosys cd $module
  yosys rename u_ctx_lo.u_macro ctx_lo
  yosys rename u_ctx_hi.u_macro ctx_hi
  yosys cd
}
yosys expose -evert -sep _ t:fakeregfile_128x64
yosys opt_clean
yosys setundef -zero -init

# INDUCTION OVER MATCHED SIGNALS
# Signals of one name in both copies are proved equal, each step assuming all of them equal in the
# step before. The blacklist leaves out the signals that may differ, whose views stand for them.
yosys equiv_make -blacklist $work/blacklist trav_lane trav_lane_mutant equiv
yosys hierarchy -top equiv
yosys opt_clean
yosys equiv_simple
yosys equiv_induct
yosys equiv_status -assert
