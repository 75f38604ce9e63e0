# Estimator partition settings

set design nre_estimator

# Outline: starting utilization (cells and macros over the core) and height in um
set utilization 0.58
set die_height  112.32
set core_margin 1.08

set pin_pitch_tracks 4

set place_density 0.72
set scan_chains   4
set scan_exclude  {}
