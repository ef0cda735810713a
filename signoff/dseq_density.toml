# The kit's density deck on the block's final layout. dseq.toml, the release configuration, leaves
# the deck out because it holds the chip's rules (see the comment there); this configuration adds it
# and is run with --only drc by make signoff and make release (target density-signoff). The one
# rule that is the chip's, TM2.c, stands in signoff/pending under this configuration's name; any
# other density marker fails the run.
include = ["signoff/dseq.toml"]

[decks]
density = true
