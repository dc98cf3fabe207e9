# Applied in this order by scripts/framed_src.sh
rtl_partition.patch
rtl_top.patch
model.patch
bench_partition.patch
bench_top.patch
lanes.patch
