# ============================================================================
# are_top.power.toml  Bump feed points of the top, generated
# ============================================================================
# Written by checks/bump_sources.tcl (make bump-sources) from the top database. Do not edit.
# 50.0 um grid per rail, VSS columns offset by 25.0 um, each bump on a 16.0 um pad
# that feeds every M7 strap of its rail beneath it.

[power]
sources.VDD = [
  ["M7", 3.276, 23.600],
  ["M7", 3.276, 73.600],
  ["M7", 5.976, 23.600],
  ["M7", 5.976, 73.600],
  ["M7", 8.676, 23.600],
  ["M7", 8.676, 73.600],
  ["M7", 11.376, 23.600],
  ["M7", 11.376, 73.600],
  ["M7", 14.076, 23.600],
  ["M7", 14.076, 73.600],
  ["M7", 16.776, 23.600],
  ["M7", 16.776, 73.600],
  ["M7", 54.576, 23.600],
  ["M7", 54.576, 73.600],
  ["M7", 57.276, 23.600],
  ["M7", 57.276, 73.600],
  ["M7", 59.976, 23.600],
  ["M7", 59.976, 73.600],
  ["M7", 62.676, 23.600],
  ["M7", 62.676, 73.600],
  ["M7", 65.376, 23.600],
  ["M7", 65.376, 73.600],
  ["M7", 68.076, 23.600],
  ["M7", 68.076, 73.600],
  ["M7", 103.176, 23.600],
  ["M7", 103.176, 73.600],
  ["M7", 105.876, 23.600],
  ["M7", 105.876, 73.600],
  ["M7", 108.576, 23.600],
  ["M7", 108.576, 73.600],
  ["M7", 111.276, 23.600],
  ["M7", 111.276, 73.600],
  ["M7", 113.976, 23.600],
  ["M7", 113.976, 73.600],
  ["M7", 116.676, 23.600],
  ["M7", 116.676, 73.600],
  ["M7", 154.476, 23.600],
  ["M7", 154.476, 73.600],
  ["M7", 157.176, 23.600],
  ["M7", 157.176, 73.600],
  ["M7", 159.876, 23.600],
  ["M7", 159.876, 73.600],
  ["M7", 162.576, 23.600],
  ["M7", 162.576, 73.600],
  ["M7", 165.276, 23.600],
  ["M7", 165.276, 73.600],
  ["M7", 167.976, 23.600],
  ["M7", 167.976, 73.600],
  ["M7", 203.076, 23.600],
  ["M7", 203.076, 73.600],
  ["M7", 205.776, 23.600],
  ["M7", 205.776, 73.600],
  ["M7", 208.476, 23.600],
  ["M7", 208.476, 73.600],
  ["M7", 211.176, 23.600],
  ["M7", 211.176, 73.600],
  ["M7", 213.876, 23.600],
  ["M7", 213.876, 73.600],
  ["M7", 216.576, 23.600],
  ["M7", 216.576, 73.600],
  ["M7", 254.376, 23.600],
  ["M7", 254.376, 73.600],
  ["M7", 257.076, 23.600],
  ["M7", 257.076, 73.600],
  ["M7", 259.776, 23.600],
  ["M7", 259.776, 73.600],
  ["M7", 262.476, 23.600],
  ["M7", 262.476, 73.600],
  ["M7", 265.176, 23.600],
  ["M7", 265.176, 73.600],
  ["M7", 267.876, 23.600],
  ["M7", 267.876, 73.600],
  ["M7", 302.976, 23.600],
  ["M7", 302.976, 73.600],
  ["M7", 305.676, 23.600],
  ["M7", 305.676, 73.600],
  ["M7", 308.376, 23.600],
  ["M7", 308.376, 73.600],
  ["M7", 311.076, 23.600],
  ["M7", 311.076, 73.600],
  ["M7", 313.776, 23.600],
  ["M7", 313.776, 73.600],
  ["M7", 316.476, 23.600],
  ["M7", 316.476, 73.600],
  ["M7", 354.276, 23.600],
  ["M7", 354.276, 73.600],
  ["M7", 356.976, 23.600],
  ["M7", 356.976, 73.600],
  ["M7", 359.676, 23.600],
  ["M7", 359.676, 73.600],
  ["M7", 362.376, 23.600],
  ["M7", 362.376, 73.600],
  ["M7", 365.076, 23.600],
  ["M7", 365.076, 73.600],
  ["M7", 367.776, 23.600],
  ["M7", 367.776, 73.600],
  ["M7", 402.876, 23.600],
  ["M7", 402.876, 73.600],
  ["M7", 405.576, 23.600],
  ["M7", 405.576, 73.600],
  ["M7", 408.276, 23.600],
  ["M7", 408.276, 73.600],
  ["M7", 410.976, 23.600],
  ["M7", 410.976, 73.600],
  ["M7", 413.676, 23.600],
  ["M7", 413.676, 73.600],
  ["M7", 416.376, 23.600],
  ["M7", 416.376, 73.600],
  ["M7", 454.176, 23.600],
  ["M7", 454.176, 73.600],
  ["M7", 456.876, 23.600],
  ["M7", 456.876, 73.600],
  ["M7", 459.576, 23.600],
  ["M7", 459.576, 73.600],
  ["M7", 462.276, 23.600],
  ["M7", 462.276, 73.600],
  ["M7", 464.976, 23.600],
  ["M7", 464.976, 73.600],
  ["M7", 467.676, 23.600],
  ["M7", 467.676, 73.600],
  ["M7", 502.776, 23.600],
  ["M7", 502.776, 73.600],
  ["M7", 505.476, 23.600],
  ["M7", 505.476, 73.600],
  ["M7", 508.176, 23.600],
  ["M7", 508.176, 73.600],
  ["M7", 510.876, 23.600],
  ["M7", 510.876, 73.600],
  ["M7", 513.576, 23.600],
  ["M7", 513.576, 73.600],
  ["M7", 516.276, 23.600],
  ["M7", 516.276, 73.600],
  ["M7", 554.076, 23.600],
  ["M7", 554.076, 73.600],
  ["M7", 556.776, 23.600],
  ["M7", 556.776, 73.600],
  ["M7", 559.476, 23.600],
  ["M7", 559.476, 73.600],
  ["M7", 562.176, 23.600],
  ["M7", 562.176, 73.600],
  ["M7", 564.876, 23.600],
  ["M7", 564.876, 73.600],
  ["M7", 567.576, 23.600],
  ["M7", 567.576, 73.600]
]
sources.VSS = [
  ["M7", 29.540, 23.600],
  ["M7", 29.540, 73.600],
  ["M7", 32.240, 23.600],
  ["M7", 32.240, 73.600],
  ["M7", 34.940, 23.600],
  ["M7", 34.940, 73.600],
  ["M7", 37.640, 23.600],
  ["M7", 37.640, 73.600],
  ["M7", 40.340, 23.600],
  ["M7", 40.340, 73.600],
  ["M7", 43.040, 23.600],
  ["M7", 43.040, 73.600],
  ["M7", 78.140, 23.600],
  ["M7", 78.140, 73.600],
  ["M7", 80.840, 23.600],
  ["M7", 80.840, 73.600],
  ["M7", 83.540, 23.600],
  ["M7", 83.540, 73.600],
  ["M7", 86.240, 23.600],
  ["M7", 86.240, 73.600],
  ["M7", 88.940, 23.600],
  ["M7", 88.940, 73.600],
  ["M7", 91.640, 23.600],
  ["M7", 91.640, 73.600],
  ["M7", 129.440, 23.600],
  ["M7", 129.440, 73.600],
  ["M7", 132.140, 23.600],
  ["M7", 132.140, 73.600],
  ["M7", 134.840, 23.600],
  ["M7", 134.840, 73.600],
  ["M7", 137.540, 23.600],
  ["M7", 137.540, 73.600],
  ["M7", 140.240, 23.600],
  ["M7", 140.240, 73.600],
  ["M7", 142.940, 23.600],
  ["M7", 142.940, 73.600],
  ["M7", 178.040, 23.600],
  ["M7", 178.040, 73.600],
  ["M7", 180.740, 23.600],
  ["M7", 180.740, 73.600],
  ["M7", 183.440, 23.600],
  ["M7", 183.440, 73.600],
  ["M7", 186.140, 23.600],
  ["M7", 186.140, 73.600],
  ["M7", 188.840, 23.600],
  ["M7", 188.840, 73.600],
  ["M7", 191.540, 23.600],
  ["M7", 191.540, 73.600],
  ["M7", 229.340, 23.600],
  ["M7", 229.340, 73.600],
  ["M7", 232.040, 23.600],
  ["M7", 232.040, 73.600],
  ["M7", 234.740, 23.600],
  ["M7", 234.740, 73.600],
  ["M7", 237.440, 23.600],
  ["M7", 237.440, 73.600],
  ["M7", 240.140, 23.600],
  ["M7", 240.140, 73.600],
  ["M7", 242.840, 23.600],
  ["M7", 242.840, 73.600],
  ["M7", 277.940, 23.600],
  ["M7", 277.940, 73.600],
  ["M7", 280.640, 23.600],
  ["M7", 280.640, 73.600],
  ["M7", 283.340, 23.600],
  ["M7", 283.340, 73.600],
  ["M7", 286.040, 23.600],
  ["M7", 286.040, 73.600],
  ["M7", 288.740, 23.600],
  ["M7", 288.740, 73.600],
  ["M7", 291.440, 23.600],
  ["M7", 291.440, 73.600],
  ["M7", 329.240, 23.600],
  ["M7", 329.240, 73.600],
  ["M7", 331.940, 23.600],
  ["M7", 331.940, 73.600],
  ["M7", 334.640, 23.600],
  ["M7", 334.640, 73.600],
  ["M7", 337.340, 23.600],
  ["M7", 337.340, 73.600],
  ["M7", 340.040, 23.600],
  ["M7", 340.040, 73.600],
  ["M7", 342.740, 23.600],
  ["M7", 342.740, 73.600],
  ["M7", 377.840, 23.600],
  ["M7", 377.840, 73.600],
  ["M7", 380.540, 23.600],
  ["M7", 380.540, 73.600],
  ["M7", 383.240, 23.600],
  ["M7", 383.240, 73.600],
  ["M7", 385.940, 23.600],
  ["M7", 385.940, 73.600],
  ["M7", 388.640, 23.600],
  ["M7", 388.640, 73.600],
  ["M7", 391.340, 23.600],
  ["M7", 391.340, 73.600],
  ["M7", 429.140, 23.600],
  ["M7", 429.140, 73.600],
  ["M7", 431.840, 23.600],
  ["M7", 431.840, 73.600],
  ["M7", 434.540, 23.600],
  ["M7", 434.540, 73.600],
  ["M7", 437.240, 23.600],
  ["M7", 437.240, 73.600],
  ["M7", 439.940, 23.600],
  ["M7", 439.940, 73.600],
  ["M7", 442.640, 23.600],
  ["M7", 442.640, 73.600],
  ["M7", 477.740, 23.600],
  ["M7", 477.740, 73.600],
  ["M7", 480.440, 23.600],
  ["M7", 480.440, 73.600],
  ["M7", 483.140, 23.600],
  ["M7", 483.140, 73.600],
  ["M7", 485.840, 23.600],
  ["M7", 485.840, 73.600],
  ["M7", 488.540, 23.600],
  ["M7", 488.540, 73.600],
  ["M7", 491.240, 23.600],
  ["M7", 491.240, 73.600],
  ["M7", 529.040, 23.600],
  ["M7", 529.040, 73.600],
  ["M7", 531.740, 23.600],
  ["M7", 531.740, 73.600],
  ["M7", 534.440, 23.600],
  ["M7", 534.440, 73.600],
  ["M7", 537.140, 23.600],
  ["M7", 537.140, 73.600],
  ["M7", 539.840, 23.600],
  ["M7", 539.840, 73.600],
  ["M7", 542.540, 23.600],
  ["M7", 542.540, 73.600],
  ["M7", 577.640, 23.600],
  ["M7", 577.640, 73.600],
  ["M7", 580.340, 23.600],
  ["M7", 580.340, 73.600],
  ["M7", 583.040, 23.600],
  ["M7", 583.040, 73.600],
  ["M7", 585.740, 23.600],
  ["M7", 585.740, 73.600],
  ["M7", 588.440, 23.600],
  ["M7", 588.440, 73.600],
  ["M7", 591.140, 23.600],
  ["M7", 591.140, 73.600]
]
