# The clock pin of tile copy 3 5 ps later
NF == 4 && $1 == "g_port[3].u_tile/clk" { printf "%s %.4f %s %s\n", $1, $2 + 5, $3, $4; moved = 1; next }
{ print }
END { if (!moved) { print "no g_port[3].u_tile/clk among the sinks" > "/dev/stderr"; exit 1 } }
