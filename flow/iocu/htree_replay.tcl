# The handoff's H-tree script, run again on the placed top for comparison with the final layout

set out_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out_dir/place.odb
source flow/iocu/common.tcl
source $::env(HTREE_SCRIPT)
write_def $out_dir/htree_replay.def
