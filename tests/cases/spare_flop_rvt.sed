# Island i10's flop swapped to RVT, in the DEF or the netlist
s/^\( *- spare_i10_flop \)SDFHx1_ASAP7_75t_L /\1SDFHx1_ASAP7_75t_R /
s/^\( *\)SDFHx1_ASAP7_75t_L \(spare_i10_flop (\)/\1SDFHx1_ASAP7_75t_R \2/
