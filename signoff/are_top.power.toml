# ============================================================================
# are_top.power.toml  Bump feed points of the top, generated
# ============================================================================
# Written by checks/bump_sources.tcl (make bump-sources) from the top database. Do not edit.
# 50.0 um grid per rail, VSS columns offset by 25.0 um.

[power]
sources.VDD = [
  ["M7", 14.076, 23.600],
  ["M7", 14.076, 73.600],
  ["M7", 62.676, 23.600],
  ["M7", 62.676, 73.600],
  ["M7", 113.976, 23.600],
  ["M7", 113.976, 73.600],
  ["M7", 162.576, 23.600],
  ["M7", 162.576, 73.600],
  ["M7", 213.876, 23.600],
  ["M7", 213.876, 73.600],
  ["M7", 262.476, 23.600],
  ["M7", 262.476, 73.600],
  ["M7", 313.776, 23.600],
  ["M7", 313.776, 73.600],
  ["M7", 362.376, 23.600],
  ["M7", 362.376, 73.600],
  ["M7", 413.676, 23.600],
  ["M7", 413.676, 73.600],
  ["M7", 462.276, 23.600],
  ["M7", 462.276, 73.600],
  ["M7", 513.576, 23.600],
  ["M7", 513.576, 73.600]
]
sources.VSS = [
  ["M7", 37.640, 23.600],
  ["M7", 37.640, 73.600],
  ["M7", 88.940, 23.600],
  ["M7", 88.940, 73.600],
  ["M7", 137.540, 23.600],
  ["M7", 137.540, 73.600],
  ["M7", 188.840, 23.600],
  ["M7", 188.840, 73.600],
  ["M7", 237.440, 23.600],
  ["M7", 237.440, 73.600],
  ["M7", 288.740, 23.600],
  ["M7", 288.740, 73.600],
  ["M7", 337.340, 23.600],
  ["M7", 337.340, 73.600],
  ["M7", 388.640, 23.600],
  ["M7", 388.640, 73.600],
  ["M7", 437.240, 23.600],
  ["M7", 437.240, 73.600],
  ["M7", 488.540, 23.600],
  ["M7", 488.540, 73.600],
  ["M7", 537.140, 23.600],
  ["M7", 537.140, 73.600]
]
