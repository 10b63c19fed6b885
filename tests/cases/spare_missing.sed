# Island i10's NOR2 removed from the netlist
/^ *[A-Za-z0-9_]* spare_i10_nor2 (/{
  :statement
  /;[[:space:]]*$/!{
    N
    b statement
  }
  d
}
