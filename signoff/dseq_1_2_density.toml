# The kit's density deck on release 1.2's final layout, run with --only drc by make signoff-1.2 and make
# release-1.2 (target density-signoff-1.2), as dseq_density.toml does for release 1.0. TM2.c, the chip's
# rule, stands in signoff/pending under this configuration's name, and any other density marker fails.
include = ["signoff/dseq_1_2.toml"]

[decks]
density = true
