# Top level settings

set design nre_top
set macros {}

# Partition abstracts and timing views, as the partitions' flows write them
set partitions {nre_lane nre_estimator}
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build"}]

proc read_partition_lefs {} {
  global partitions view_dir
  foreach partition $partitions {
    read_lef $view_dir/$partition/$partition.lef
  }
}

proc read_partition_libs {corner} {
  global partitions view_dir
  foreach partition $partitions {
    read_liberty $view_dir/$partition/${partition}_$corner.lib
  }
}

# Channels (um, rows of 0.27 um, sites of 0.054 um)
set mid_rows      44
set channel_sites 200
set strip_min     6.0
set fence_halo    1.08

set place_density 0.60
set scan_chains   9
set scan_exclude  {*_sync.*}
