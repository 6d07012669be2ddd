# Fast grade floorplan check settings

source fast/settings.tcl

# The grade keeps the outline of 1.2L, so its starting utilization follows from its cells. The speed
# build, the two halves of the stage-4 products and the repair to a margin may raise it above the 65%
# of 1.2L, and the check holds it within one point of that.
set utilization_tolerance 1.0
