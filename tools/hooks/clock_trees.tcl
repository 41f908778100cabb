# laypnr builds a tree on each listed net, and its own limits keep the skew inside each tree and the edges at the
# registers sharp: a tree of the top's quadrants then has 1 to 3 ps of skew and slews under 45 ps at SS
proc build_clock_trees {nets buffers root} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -clk_nets $nets -apply_ndr none -max_skew 10 -max_slew 45
}
