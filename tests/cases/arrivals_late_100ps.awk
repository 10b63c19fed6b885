# Every clock pin 100 ps later, early and late
NF == 3 { printf "%s %.4f %.4f\n", $1, $2 + 100, $3 + 100; next }
{ print }
