# Applied in this order by scripts/area_src.sh, on release 1.3's patched sources
rtl_partition.patch
sram_checks.patch
