# Before global placement: channel fences by data flow (flow/channel_fence.tcl), unless CHANNEL_FENCE_DEPTH is 0.
# The flow's configuration does not set this hook. Run place-3 set it on make's command line:
#   PRE_GLOBAL_PLACE_TCL=<checkout>/flow/pre_global_place.tcl POST_GLOBAL_PLACE_TCL=<checkout>/flow/post_global_place.tcl
#   CHANNEL_FENCE_DEPTH=1 CHANNEL_FENCE_FANOUT=16 CHANNEL_FENCE_HALO=5 CHANNEL_FENCE_OPEN=0
source $::env(FLOW_DIR)/channel_fence.tcl
if {$::env(CHANNEL_FENCE_DEPTH) > 0} {
    channel_fence_create
}
