# Patches of release 1.5 (160 MHz grade), applied in this order after eco/area.
sram_checks.patch
