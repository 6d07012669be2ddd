# Clock tree options of laypnr

# Bound the skew, which the tree builder would otherwise spend on timing
lappend tree_options -max_skew $cts_max_skew
