# Tile netlist with an inverter in place of the output buffer of rd_data[5]
# INVx1 has the same pins as BUFx2, so the netlist still builds and every word of a dump that reaches
# the result port has bit 5 inverted.

/^ BUFx2_ASAP7_75t_[LRS]* [^ ]* (\.A([^)]*),$/ {
  N
  s/^ BUFx2\(_ASAP7_75t_[LRS]* [^\n]*\n *\.Y(rd_data\[5\]));\)$/ INVx1\1/
}
