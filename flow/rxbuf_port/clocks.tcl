# CORE AND LINK TREES
# Both trees are built at once, each balanced within 40 ps, which leaves 20 ps of the 60 ps
# skew budget to routing.
# Both are built of SLVT buffers, as at the top, to keep the insertion across the levels short.
set clock_buffers [lmap size {4f 6f 8 12f 16f 24} { format BUFx%s_ASAP7_75t_SL $size }]
clock_tree_synthesis -max_skew 40 -apply_ndr half -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL
