# Lane partition settings

set design nre_lane
set macros {fakeram_256x128 fakeram_256x64}

# Outline: starting utilization (cells and macros over the core) and height in um
set utilization 0.54
# The height sets the top's die, which is two lanes and the mid channel tall
# and twice that wide. 404 rows leave the top's strips about as wide as in
# release 1.2 (doc/floorplan.rst, Die size).
set die_height  109.08
set core_margin 1.08

# Macro columns from the west edge, with a channel at every pin edge
set macro_channel 10.0
set pin_keepout   3.0

# Pin region at the inner end of the south edge
set pin_pitch_tracks 4
set pin_corner_gap   4.0

set place_density 0.60
set scan_chains   4
set scan_exclude  {}
