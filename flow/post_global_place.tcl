# After global placement: the channel fences are undone, then the scan chains are stitched by location.
# Like flow/pre_global_place.tcl, set only on make's command line (run place-3); the flow's configuration
# sources flow/scan_stitch.tcl directly.
if {$::env(CHANNEL_FENCE_DEPTH) > 0} {
    channel_fence_remove
}
source $::env(FLOW_DIR)/scan_stitch.tcl
