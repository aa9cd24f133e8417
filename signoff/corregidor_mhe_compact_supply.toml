# ----------------------------------------------------------------------
# corregidor_mhe_compact_supply.toml    Supply points of the compact slot
# ----------------------------------------------------------------------

# Written by scripts/supply_points.py for a die of 183.392 x 114.480 um.
# Do not edit: run make supply-points.

# ======================================================================
# Power
# ======================================================================

# The accelerator's grid is taken to cross the block above M9 with
# horizontal straps every 20 um, VDD and VSS in turn from y = 10 um, so
# that each net is fed every 40 um along each of its own M9 straps
# (VDD at x = 5.080 + 10.752 k um, VSS 4.2 um to the east of each).
# Feeding every strap over its whole length would hide the drop along
# the straps.
[power]
sources.VDD = [
  ["M9",   5.080,   10.0], ["M9",  15.832,   10.0], ["M9",  26.584,   10.0], ["M9",  37.336,   10.0], ["M9",  48.088,   10.0],
  ["M9",  58.840,   10.0], ["M9",  69.592,   10.0], ["M9",  80.344,   10.0], ["M9",  91.096,   10.0], ["M9", 101.848,   10.0],
  ["M9", 112.600,   10.0], ["M9", 123.352,   10.0], ["M9", 134.104,   10.0], ["M9", 144.856,   10.0], ["M9", 155.608,   10.0],
  ["M9", 166.360,   10.0], ["M9", 177.112,   10.0],
  ["M9",   5.080,   50.0], ["M9",  15.832,   50.0], ["M9",  26.584,   50.0], ["M9",  37.336,   50.0], ["M9",  48.088,   50.0],
  ["M9",  58.840,   50.0], ["M9",  69.592,   50.0], ["M9",  80.344,   50.0], ["M9",  91.096,   50.0], ["M9", 101.848,   50.0],
  ["M9", 112.600,   50.0], ["M9", 123.352,   50.0], ["M9", 134.104,   50.0], ["M9", 144.856,   50.0], ["M9", 155.608,   50.0],
  ["M9", 166.360,   50.0], ["M9", 177.112,   50.0],
  ["M9",   5.080,   90.0], ["M9",  15.832,   90.0], ["M9",  26.584,   90.0], ["M9",  37.336,   90.0], ["M9",  48.088,   90.0],
  ["M9",  58.840,   90.0], ["M9",  69.592,   90.0], ["M9",  80.344,   90.0], ["M9",  91.096,   90.0], ["M9", 101.848,   90.0],
  ["M9", 112.600,   90.0], ["M9", 123.352,   90.0], ["M9", 134.104,   90.0], ["M9", 144.856,   90.0], ["M9", 155.608,   90.0],
  ["M9", 166.360,   90.0], ["M9", 177.112,   90.0],
]
sources.VSS = [
  ["M9",   9.280,   30.0], ["M9",  20.032,   30.0], ["M9",  30.784,   30.0], ["M9",  41.536,   30.0], ["M9",  52.288,   30.0],
  ["M9",  63.040,   30.0], ["M9",  73.792,   30.0], ["M9",  84.544,   30.0], ["M9",  95.296,   30.0], ["M9", 106.048,   30.0],
  ["M9", 116.800,   30.0], ["M9", 127.552,   30.0], ["M9", 138.304,   30.0], ["M9", 149.056,   30.0], ["M9", 159.808,   30.0],
  ["M9", 170.560,   30.0], ["M9", 181.312,   30.0],
  ["M9",   9.280,   70.0], ["M9",  20.032,   70.0], ["M9",  30.784,   70.0], ["M9",  41.536,   70.0], ["M9",  52.288,   70.0],
  ["M9",  63.040,   70.0], ["M9",  73.792,   70.0], ["M9",  84.544,   70.0], ["M9",  95.296,   70.0], ["M9", 106.048,   70.0],
  ["M9", 116.800,   70.0], ["M9", 127.552,   70.0], ["M9", 138.304,   70.0], ["M9", 149.056,   70.0], ["M9", 159.808,   70.0],
  ["M9", 170.560,   70.0], ["M9", 181.312,   70.0],
  ["M9",   9.280,  110.0], ["M9",  20.032,  110.0], ["M9",  30.784,  110.0], ["M9",  41.536,  110.0], ["M9",  52.288,  110.0],
  ["M9",  63.040,  110.0], ["M9",  73.792,  110.0], ["M9",  84.544,  110.0], ["M9",  95.296,  110.0], ["M9", 106.048,  110.0],
  ["M9", 116.800,  110.0], ["M9", 127.552,  110.0], ["M9", 138.304,  110.0], ["M9", 149.056,  110.0], ["M9", 159.808,  110.0],
  ["M9", 170.560,  110.0], ["M9", 181.312,  110.0],
]
