# Global route of a placed partition, for its congestion and overflow

source flow/setup.tcl
open_stage place

set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build_dir/route_estimate.congestion.rpt -allow_congestion -verbose
write_guides $build_dir/route_estimate.guide
