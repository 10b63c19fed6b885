# Hold of the ingress6 outputs 1.5 ps short as routed without credit
s/^ingress6 out hold [0-9][0-9.]* /ingress6 out hold -1.500 /
