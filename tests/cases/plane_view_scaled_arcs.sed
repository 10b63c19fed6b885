# Every arc table of the ingress3 pins ten times too large
/^    pin("ingress3_/,/^    }/ {
  /^ \(values(\)\{0,1\}"/ s/\([0-9]\)\./\10./g
}
