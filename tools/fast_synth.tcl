# Fast grade synthesis

# Build at high effort for speed, which also builds the balanced netlist and keeps the faster one.
# At the default effort and goal the lane's product stages had no slack at the grade's period.
rename synthesize synthesize_balanced
proc synthesize {args} {
    synthesize_balanced {*}$args -effort high -goal speed
}
source $::env(FAST_SYNTH_SCRIPT)
