# Every value of the setup arc of s_axis_tdata[0] grows by 0.3 ns.
/^ *pin\("/ { port = ($0 ~ /pin\("s_axis_tdata\[0\]"\)/); arc = 0 }
port && /^ *timing\(\)/ { arc = 0 }
port && /timing_type : setup_rising;/ { arc = 1 }
arc && /values\(/ { table = 1 }
table {
  rest = $0
  line = ""
  while (match(rest, /-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?/)) {
    line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) + 0.3)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
  if ($0 ~ /\);/) table = 0
}
{ print }
