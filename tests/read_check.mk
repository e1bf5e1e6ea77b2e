# The read check's two failing cases (tests/read_check_cases.py): the
# general mutant at walker line 193 that the level's draw names (read_enable
# bit 1 at 7 rows, bit 2 at 8, stuck at 1 where the write bank is at or
# below it), run from the sign-off's own repeat command, and an RTL copy
# whose walker also reads the write bank. Each must end in BENCH FAIL with
# the read check's message in the runs named here, and every other run
# must pass.
#
# READ_CHECK_MUTANTS is the mutants folder of a sign-off run of the level
# on this tree: the whole sign-off's, or CI's function step's.

READ_CHECK_MUTANTS ?= $(SIGNOFF_OUT)/mutants
READ_CHECK_DIR ?= $(BENCH_DIR)/read_check

# The mutant's number in the level's mutants/mutants.csv, and the runs in
# which it adds reads: all but workload, where its reads equal the model's
# at both levels (the draws of this tree, runs S21 and S22).
READ_CHECK_MUTANT_malanga_ewa := 1
READ_CHECK_MUTANT_RUNS_malanga_ewa := flat,scan,late_lines,rotation,fields,chroma,settings,status,core_reset,apb_reset,sd_rotation
READ_CHECK_MUTANT_malanga_ewa_r8 := 1
READ_CHECK_MUTANT_RUNS_malanga_ewa_r8 := flat,scan,late_lines,rotation,fields,chroma,settings,status,core_reset,apb_reset,sd_rotation

.PHONY: test-read-check
test-read-check:
	python3 tests/read_check_cases.py --level $(LEVEL) --mutants $(READ_CHECK_MUTANTS) \
	  --mutant $(READ_CHECK_MUTANT_$(LEVEL)) --mutant-runs $(READ_CHECK_MUTANT_RUNS_$(LEVEL)) \
	  --out $(READ_CHECK_DIR) --jobs $(BENCH_JOBS)
