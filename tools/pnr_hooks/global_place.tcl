# Global placement options of laypnr

# Take the placer's seed from PLACE_SEED, for runs that compare placements
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
    lappend place_options -random_seed $::env(PLACE_SEED)
}
