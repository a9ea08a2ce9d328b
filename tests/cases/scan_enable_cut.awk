# The thousandth scan flop of the netlist loses its scan enable, so it takes
# its functional input while its chain shifts.
/^ *sg13g2_sdfrbpq_[12] / {
  flops++
  target = (flops == 1000)
}
target && /\.SCE\(/ {
  sub(/\.SCE\([^)]*\)/, ".SCE(1'b0)")
  cut++
  target = 0
}
{ print }
END { if (cut != 1) exit 1 }
