# The tree builder spends skew on timing unless a bound is given.
lappend cts_args -max_skew $clock_skew_limit
