# The flop behind sns_ready loses its reset and holds its own output, so the
# port stays unknown after reset.
/^ *sg13g2_sdfrbpq_[12] \\u_sensor_in\.ready\$/ { target = 1 }
target && match($0, /\.Q\([^)]*\)/) { held = substr($0, RSTART + 3, RLENGTH - 4) }
target && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'b1)"); changed++ }
target && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(" held ")"); changed++ }
target && /;$/ { target = 0 }
{ print }
END { if (changed != 2 || held == "") exit 1 }
