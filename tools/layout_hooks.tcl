# Steps of the layout flow that take options of the place-and-route tool's own.

# Clock trees: -max_skew bounds the skew that the builder may spend on timing, and
# -latency_as_skew has it honour the clock latencies set on sink pins as wanted arrivals.
proc build_clock_trees {cluster_size max_skew} {
  clock_tree_synthesis \
    -sink_clustering_size $cluster_size \
    -max_skew $max_skew \
    -latency_as_skew
}
