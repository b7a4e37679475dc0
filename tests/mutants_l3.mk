# Three-lane mutant proofs

.PHONY: check-mutant-proofs-l3 check-survivor-0-proof-l3 check-survivor-107-proof-l3 check-survivor-106-proof-l3

# Survivor 0, one proof for each stage of the FFT, about 50 seconds
SURVIVOR_0_PROOF = for stage in "DELAY=64" "DELAY=32 ROTATE=1 EARLY_FIRST=1" "DELAY=16" \
	    "DELAY=8 ROTATE=1 EARLY_FIRST=1" "DELAY=4 EARLY_FIRST=1"; do \
	    MUTANT_BUILD_DIR=$(MUTANT_BUILD_DIR) sh tests/mutants/unit_proof.sh l3_0 fft_butterfly_stage $$stage || status=1; \
	done

# Survivor 107, about 20 seconds. Stage 4 is compared where stage 5 reads it, because PDR leaves
# the comparison at the ports undecided after 1,500 s.
SURVIVOR_107_PROOF = MUTANT_BUILD_DIR=$(MUTANT_BUILD_DIR) PROBE=tests/mutants/stage_four_probe.py \
	    sh tests/mutants/unit_proof.sh l3_107 detect_accumulate LANES=3 || status=1

# Run the lane-dependent proofs at three lanes and the proofs of the three-lane draw's survivors,
# and fail if any fails
check-mutant-proofs-l3:
	@status=0; \
	MUTANT_BUILD_DIR=$(MUTANT_BUILD_DIR) PROOF_LANES=3 PROOF_TIME_LIMIT=600 sh tests/mutants/kernel_lane_proof.sh || status=1; \
	MUTANT_BUILD_DIR=$(MUTANT_BUILD_DIR) PROOF_LANES=3 sh tests/mutants/command_capture_proof.sh || status=1; \
	$(SURVIVOR_0_PROOF); \
	$(SURVIVOR_107_PROOF); \
	exit $$status

check-survivor-0-proof-l3:
	@status=0; \
	$(SURVIVOR_0_PROOF); \
	exit $$status

check-survivor-107-proof-l3:
	@status=0; \
	$(SURVIVOR_107_PROOF); \
	exit $$status

# The same proof under the survivor's number in the draw before the deferred configuration copy
check-survivor-106-proof-l3: check-survivor-107-proof-l3
