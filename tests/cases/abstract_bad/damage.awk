# Damage to the abstract LEF that its check must find: an implant layer and an
# unknown layer in the obstructions, no M6 cover, every M7 band but one missing
# (so that some M7 wire of the block is left uncovered, wherever the block's M7
# wires lie), one M8 strap missing, the one M7 band left and one M5 pin cut-out
# too tight, the M4 covers without
# their DESIGNRULEWIDTH, and the M5 cover opened over the bottom 2 um of the die,
# where a 0.12 um VSS strap starts 2.137 um up
function rect(x1, y1, x2, y2) {
  printf "      RECT  %.3f %.3f %.3f %.3f ;\n", x1, y1, x2, y2
}

/^  OBS$/ {
  obs = 1
  print
  print "    LAYER LVTN ;"
  print "      RECT  0 0 284.58 191.16 ;"
  print "    LAYER M10 ;"
  print "      RECT  0 0 10 10 ;"
  next
}
obs && /^    LAYER / {
  layer = $2
  rects = 0
  if (layer == "M6") {
    next
  }
  if (layer == "M4") {
    print "    LAYER M4 ;"
    next
  }
}
obs && /^      RECT / {
  rects++
  if (layer == "M6" || (layer == "M7" && rects != 10) || (layer == "M8" && rects == 1)) {
    next
  }
  if (layer == "M7" && rects == 10) {
    rect($2, $3, $4 + 0.008, $5)
    next
  }
  if (layer == "M5" && rects == 3) {
    rect($2 - 0.008, $3, $4, $5)
    next
  }
  if (layer == "M5" && $2 == 0 && $3 == 0.108) {
    rect($2, 2.1, $4, $5)
    next
  }
}
/^  END$/ {
  obs = 0
}
{
  print
}
