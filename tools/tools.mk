# SYNTHESIS
# The script takes the output folder, the constraints and the sources as words.
SYNTHESIZE = gatesyn tools/synth.tcl
REFERENCE = gatesyn ref --top suleja_cas --threads 8
REFERENCE_LIBS = $(foreach lib,$(SLOW_LIBS),--lib $(lib))

# LAYOUT
# Stage scripts keep to OpenROAD's commands; the router runs them in batch.
LAYOUT = laypnr -exit

# EQUIVALENCE
PROVE = eqcheck --config
PROVE_JOB = tools/eqcheck_job.sh
# The verdict line of a proof that found a difference.
PROVE_DIFFERS = Verdict: NOT-EQUIVALENT
