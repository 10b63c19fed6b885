# Bad case for the bump source check: one VDD feed point that the floorplan did not write
/^sources\.VDD = \[$/a\
  ["M9", 0.5, 0.5],
