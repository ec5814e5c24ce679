# ==============================================================================
# myrtle_vfi_eco1_density.toml : the fixed layout under the density rules
# ==============================================================================

# The fix's own configuration with the same locked limits, and the kit's density rules on. TopMetal2's global
# minimum stays open, as for the release layout (see signoff/pending).
include = ["signoff/myrtle_vfi_eco1.toml"]

[decks]
density = true
