# Wire values for estimates
# The kit's values set the vias and the placement's estimate. On the global routes its layer
# values read 4 to 47% more capacitance than sign-off's extraction of the same nets, and M4
# to M6 up to 50% more resistance, so each layer's values are the kit's divided by the ratio
# of the estimate to sign-off's extraction, net by net (runs/correlation_1_4.rst). In kOhm
# and pF per um.
source $::env(KIT_RC)
foreach {layer resistance capacitance} {
  M2 0.05097 0.1255
  M3 0.03629 0.1123
  M4 0.01768 0.1316
  M5 0.01501 0.1611
  M6 0.00789 0.1389
  M7 0.01190 0.1418
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
