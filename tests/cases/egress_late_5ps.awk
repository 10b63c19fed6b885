# Egress port registers 5 ps later, early and late
NF == 3 && $1 ~ /^u_egress_port\./ { printf "%s %.4f %.4f\n", $1, $2 + 5, $3 + 5; next }
{ print }
