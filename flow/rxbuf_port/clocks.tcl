# CORE AND LINK TREES
# Both trees are built at once, each balanced within 40 ps, which leaves 20 ps of the 60 ps
# skew budget to routing.
clock_tree_synthesis -max_skew 40 -apply_ndr half
