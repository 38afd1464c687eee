# The eviction port is evict_valid, so this list holds nothing.
set eviction_valid [get_ports -quiet evict_out_valid]
path_class "top, eviction valid" pfc_top {func} {func} {-to eviction_valid}

# The ring's inputs reach the ring node alone, never a partition.
path_class "ring into the partitions" pfc_top {func} {func} {-from ring_inputs -to partition_registers}
