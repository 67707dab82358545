# ============================================================================
# scan.tcl  Scan replacement and chain settings
# ============================================================================

# Scan twin of each plain flop
set scan_twin [dict create \
  DFFHQNx1 SDFHx1 \
  DFFHQNx2 SDFHx2 \
  DFFHQNx3 SDFHx3]

# Chains per level; the top's chain 0 is the reg_clk chain.
set scan_chains(are_lane)    4
set scan_chains(are_combine) 4
set scan_chains(are_top)     4

# Band height of the serpentine walk in um
set scan_band_height 10.0
