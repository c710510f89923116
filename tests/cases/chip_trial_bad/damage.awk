# Damage to the abstract LEF that the chip trial must find: the M7 bands widened
# over every reserved track within 10 um of a feed-through, which the trial lays
# 20 + 35 k um from the block's west edge, and the M4 cover closed over the way in
# to PIN fill_data[0]
function rect(x1, y1, x2, y2) {
  printf "      RECT  %s %s %s %s ;\n", x1, y1, x2, y2
}

/^  OBS$/ {
  obs = 1
}
obs && /^    LAYER / {
  layer = $2
}
obs && layer == "M7" && /^      RECT / {
  for (k = 0; k < 8; k++) {
    if ($4 >= 10 + 35 * k && $4 <= 30 + 35 * k) {
      rect($2, $3, $4 + 0.096, $5)
      next
    }
  }
}
obs && layer == "M4" && /^      RECT / && $2 == 0 && $3 == 77.232 && $5 == 77.256 {
  rect($2, $3, $4, 77.328)
  next
}
/^  END$/ {
  obs = 0
}
{
  print
}
