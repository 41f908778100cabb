# laypnr builds a tree on each listed net, and its own limits keep the skew inside each tree and the edges at the
# registers sharp: a tree of the top's quadrants then has 1 to 3 ps of skew and slews under 45 ps at SS; where
# CTS_CLUSTER_SIZE is set, its leaves gather up to that many sinks within CTS_CLUSTER_DIAMETER um, and CTS_LEAF_BUF
# names the cell that drives them, which laypnr otherwise picks from all the libraries
proc build_clock_trees {nets buffers root} {
  set options {}
  if {[info exists ::env(CTS_CLUSTER_SIZE)]} {
    lappend options -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
  }
  if {[info exists ::env(CTS_LEAF_BUF)]} {
    lappend options -sink_clustering_buffer $::env(CTS_LEAF_BUF)
  }
  clock_tree_synthesis -buf_list $buffers -root_buf $root -clk_nets $nets -apply_ndr none -max_skew 10 -max_slew 45 \
    {*}$options
}
