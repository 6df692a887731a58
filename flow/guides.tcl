source flow/common.tcl
set timing_corners {SS FF}
source flow/corners.tcl
load_stage global_route

# GUIDES
# The global route of the stage again, on the same layers and cuts, for its
# routing guides.
layer_adjustments
global_route -allow_congestion -guide_file $build/global_route.guide
