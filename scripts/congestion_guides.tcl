# Global route of the top's tree-stage database alone, for the congestion
# picture: no repair, guides and the overflow report written.
# env: LEVEL=nre_top, CONG_DB (a 5_cts.odb), CONG_MODE, CONG_OUT (path prefix)
#   CONG_MODE before: a quarter of every layer held back, as the top's flow
#     did before the mid channel's track budget, with global_route stopped
#     after 10 rounds of overflow removal as that flow stopped it
#   CONG_MODE after: the flow's own setting (flow/nre_top/config.tcl), which
#     must converge

source flow/common/setup.tcl
source flow/common/routing.tcl
read_db $::env(CONG_DB)
read_kit_libs SS
read_partition_libs SS
source $kit_dir/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
switch -- $::env(CONG_MODE) {
  before {
    global_route_strict -allow_congestion -congestion_iterations 10 -verbose \
      -congestion_report_file $::env(CONG_OUT).rpt
  }
  after {
    global_route -verbose -congestion_report_file $::env(CONG_OUT).rpt
  }
  default {
    error "CONG_MODE must be before or after, not $::env(CONG_MODE)"
  }
}
write_guides $::env(CONG_OUT).guide
