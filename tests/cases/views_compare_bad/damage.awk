# Damages a copy of a built model in three places: the rising setup of
# fill_data[0] is moved by 20 ps, the clock-to-output arc of drain_data[0] becomes
# a falling-edge one, and the falling hold of ahb_haddr[2] is made unreadable.
match($0, /pin\("[^"]*"\)/) {
  pin = substr($0, RSTART + 5, RLENGTH - 7)
}
/timing_type :/ {
  type = $3
  sub(/;$/, "", type)
  if (pin == "drain_data[0]" && type == "rising_edge") {
    sub(/rising_edge/, "falling_edge")
  }
}
/(rise|fall)_constraint\(/ {
  table = $1
  sub(/\(.*/, "", table)
}
/values\(/ {
  if (pin == "fill_data[0]" && type == "setup_rising" && table == "rise_constraint") {
    match($0, /"[^"]*"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) + 20
    $0 = substr($0, 1, RSTART) value substr($0, RSTART + RLENGTH - 1)
  }
  if (pin == "ahb_haddr[2]" && type == "hold_rising" && table == "fall_constraint") {
    sub(/"[^"]*"/, "\"n/a\"")
  }
  table = ""
}
{
  print
}
