# Mutant proof of the compact block's draw

.PHONY: check-survivor-104-proof-compact

# Survivor 104 of the compact block's draw is the three-lane draw's 106, the clock gate of stage 4
# always enabled, here at two lanes. Stage 4 is compared where stage 5 reads it, as there.
check-survivor-104-proof-compact:
	MUTANT_BUILD_DIR=$(MUTANT_BUILD_DIR) PROBE=tests/mutants/stage_four_probe.py \
	    sh tests/mutants/unit_proof.sh compact_104 detect_accumulate LANES=2
