# Applied in this order by scripts/lp_src.sh, on release 1.2's patched sources
rtl_partition.patch
rtl_partition_inputs.patch
rtl_top.patch
