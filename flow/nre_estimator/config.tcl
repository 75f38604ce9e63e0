# Estimator partition settings

set design nre_estimator

# Outline: starting utilization (cells and macros over the core) and height in um
set utilization 0.58
# The height sets the top's die, which is two lanes and the mid channel tall
# and twice that wide. 404 rows leave the top's strips about as wide as in
# release 1.2 (doc/floorplan.rst, Die size).
set die_height  109.08
set core_margin 1.08

set pin_pitch_tracks 4

set place_density 0.72
set scan_chains   4
set scan_exclude  {}
