# Island i10's first NAND2 upsized, in the DEF or the netlist
s/^\( *- spare_i10_nand2_0 \)NAND2x1_ASAP7_75t_L /\1NAND2x2_ASAP7_75t_L /
s/^\( *\)NAND2x1_ASAP7_75t_L \(spare_i10_nand2_0 (\)/\1NAND2x2_ASAP7_75t_L \2/
