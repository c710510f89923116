# One signal pin moved by a track and the outline grown by a site
/^  SIZE / { print "  SIZE 284.634 BY 191.16 ;"; next }
$1 == "PIN" && $2 == "fill_data[0]" { pin = 1 }
pin && $1 == "RECT" { sub(/77\.28 0\.084 77\.304/, "77.328 0.084 77.352"); pin = 0 }
{ print }
