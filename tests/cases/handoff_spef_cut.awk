# The first 30 nets of a SPEF left out
/^\*D_NET / { net++ }
net >= 1 && net <= 30 { if ($0 ~ /^\*END/) { dropped++; net = (net == 30) ? 31 : net } ; next }
{ print }
END { if (dropped != 30) { print "fewer than 30 nets in the SPEF" > "/dev/stderr"; exit 1 } }
