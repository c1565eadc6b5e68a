# Router hooks

# Bound the clock tree
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and aims its slew by the libraries unless
# -max_slew is given.
if {[info exists clock_max_skew]} {
    set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]
}
