# the first scan flop of the netlist loses its scan enable, which the trace along SI cannot see
/^ SDFH/{
  :find
  /\.SE(/!{
    N
    b find
  }
  s/\.SE([^)]*)/.SE(1'b0)/
  :rest
  n
  b rest
}
