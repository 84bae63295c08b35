# Global route of the placed top, for its congestion and overflow

source flow/iocu/settings.tcl
set out_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out_dir/place.odb
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

global_route -congestion_report_file $out_dir/route_estimate.congestion.rpt -allow_congestion -verbose
write_guides $out_dir/route_estimate.guide

