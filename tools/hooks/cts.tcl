# the tree builder spends skew on data paths unless a limit bounds it
lappend clock_tree_options -max_skew $clock_skew_limit

# the tree builder's repair parts a tie net into a block's pins again, one tie a pin (RSZ-9912)
set_dont_use {sg13g2_tielo sg13g2_tiehi}
