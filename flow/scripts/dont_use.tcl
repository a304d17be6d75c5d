# the platform's congestion list, flops without a scan twin, and scan and gate cells the tools must not add
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
