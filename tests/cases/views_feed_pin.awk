# The first feed pin of VDD moves 37.5 um east, half the pitch of the TopMetal1 straps.
/^  PIN VDD$/ { supply = 1 }
supply && /^ *RECT / && !moved {
  $2 += 37.5
  $4 += 37.5
  $0 = "        " $0
  moved = 1
}
/^  END VDD$/ { supply = 0 }
{ print }
