# Patches of release 1.5 (160 MHz grade), applied in this order after eco/area. The
# grade has none of its own: the SRAM wrapper's checks moved to eco/area, which both
# grades apply.
