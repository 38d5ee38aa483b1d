# ============================================================================
# eco.mk : rounds of repair on the routed layout
# ============================================================================

# A second round mends what the first round's routing changed, such as a
# longer route that breaks the slew limit
export ECO_ROUNDS := 3
