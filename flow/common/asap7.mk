export PLATFORM = asap7
export CORNER = WC

# flops and clock buffers take the first flavour
export ASAP7_USE_VT = LVT RVT SLVT

export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin; the platform assigns this list outright, hence the override
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
