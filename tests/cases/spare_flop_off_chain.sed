# Island i10's flop takes SI from its own tie low instead of the chain, in the netlist
/^ *[A-Za-z0-9_]* spare_i10_flop (/{
  :statement
  /;[[:space:]]*$/!{
    N
    b statement
  }
  s/\.SI([^)]*)/.SI(spare_i10_lo)/
}
