# Mutant proof of the compact block's draw

.PHONY: check-survivor-105-proof-compact check-survivor-104-proof-compact

# Survivor 105 of the compact block's draw is the three-lane draw's 107, the clock gate of stage 4
# always enabled, here at two lanes. Stage 4 is compared where stage 5 reads it, as there.
check-survivor-105-proof-compact:
	MUTANT_BUILD_DIR=$(MUTANT_BUILD_DIR) PROBE=tests/mutants/stage_four_probe.py \
	    sh tests/mutants/unit_proof.sh compact_105 detect_accumulate LANES=2

# The same proof under the survivor's number in the draw before the deferred configuration copy
check-survivor-104-proof-compact: check-survivor-105-proof-compact
