# ============================================================================
# router_hook.tcl   Settings of the place-and-route tool's own
# ============================================================================

# The tree builder trades skew for slack unless a bound is given.
set tree_options {-max_skew 0.15}

# Repair would buffer against crosstalk, which no limit of this block asks for.
set_signoff_parts -noise_cures 0
