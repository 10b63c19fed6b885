# Input B of island i10's first NAND2 left open in the netlist
/^ *[A-Za-z0-9_]* spare_i10_nand2_0 (/{
  :statement
  /;[[:space:]]*$/!{
    N
    b statement
  }
  s/\.B(spare_i10_lo)/.B()/
}
