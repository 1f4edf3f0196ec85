# drops the net of one port from a SPEF file, e.g. awk -v port=core_clk -f spef_drop_port_net.awk
/^\*D_NET / {
  held = $0 "\n"
  holding = 1
  drop = 0
  next
}

holding {
  held = held $0 "\n"
  if ($1 == "*P" && $2 == port) {
    drop = 1
  }
  if ($1 == "*END") {
    if (!drop) {
      printf "%s", held
    }
    holding = 0
  }
  next
}

{
  print
}
