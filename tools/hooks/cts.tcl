# laypnr's tree builder spends skew on data paths unless a limit bounds it
lappend ::cts_options -max_skew $::clock_max_skew
