# ==============================================================================
# myrtle_vfi_density.toml : the filled layout under the kit's density rules
# ==============================================================================

# The block's own configuration with the same locked limits, and the density rules on. The release run keeps them
# off, since TopMetal2 is the chip's layer and its global minimum stays open here (see signoff/pending).
include = ["signoff/myrtle_vfi.toml"]

[decks]
density = true
