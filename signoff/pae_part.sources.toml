# Written by flow/scripts/sources.tcl (make sources-part) from the partition's power grid
[power]
sources.VDD = [
  ["TopMetal1", 1570.50, 3.00],
  ["TopMetal1", 1570.50, 964.68],
  ["TopMetal1", 1495.26, 3.00],
  ["TopMetal1", 1495.26, 964.68],
  ["TopMetal1", 1420.02, 3.00],
  ["TopMetal1", 1420.02, 964.68],
  ["TopMetal1", 1344.78, 3.00],
  ["TopMetal1", 1344.78, 964.68],
  ["TopMetal1", 1269.54, 3.00],
  ["TopMetal1", 1269.54, 964.68],
  ["TopMetal1", 1194.30, 3.00],
  ["TopMetal1", 1194.30, 964.68],
  ["TopMetal1", 1119.06, 3.00],
  ["TopMetal1", 1119.06, 964.68],
  ["TopMetal1", 1043.82, 3.00],
  ["TopMetal1", 1043.82, 964.68],
  ["TopMetal1", 968.58, 3.00],
  ["TopMetal1", 968.58, 964.68],
  ["TopMetal1", 893.34, 3.00],
  ["TopMetal1", 893.34, 964.68],
  ["TopMetal1", 818.10, 3.00],
  ["TopMetal1", 818.10, 964.68],
  ["TopMetal1", 742.86, 3.00],
  ["TopMetal1", 742.86, 964.68],
  ["TopMetal1", 667.62, 3.00],
  ["TopMetal1", 667.62, 964.68],
  ["TopMetal1", 592.38, 3.00],
  ["TopMetal1", 592.38, 964.68],
  ["TopMetal1", 517.14, 3.00],
  ["TopMetal1", 517.14, 964.68],
  ["TopMetal1", 441.90, 3.00],
  ["TopMetal1", 441.90, 964.68],
  ["TopMetal1", 366.66, 3.00],
  ["TopMetal1", 366.66, 964.68],
  ["TopMetal1", 291.42, 3.00],
  ["TopMetal1", 291.42, 964.68],
  ["TopMetal1", 216.18, 3.00],
  ["TopMetal1", 216.18, 964.68],
  ["TopMetal1", 140.94, 3.00],
  ["TopMetal1", 140.94, 964.68],
  ["TopMetal1", 65.70, 3.00],
  ["TopMetal1", 65.70, 964.68]
]
sources.VSS = [
  ["TopMetal1", 1608.12, 3.00],
  ["TopMetal1", 1608.12, 964.68],
  ["TopMetal1", 1532.88, 3.00],
  ["TopMetal1", 1532.88, 964.68],
  ["TopMetal1", 1457.64, 3.00],
  ["TopMetal1", 1457.64, 964.68],
  ["TopMetal1", 1382.40, 3.00],
  ["TopMetal1", 1382.40, 964.68],
  ["TopMetal1", 1307.16, 3.00],
  ["TopMetal1", 1307.16, 964.68],
  ["TopMetal1", 1231.92, 3.00],
  ["TopMetal1", 1231.92, 964.68],
  ["TopMetal1", 1156.68, 3.00],
  ["TopMetal1", 1156.68, 964.68],
  ["TopMetal1", 1081.44, 3.00],
  ["TopMetal1", 1081.44, 964.68],
  ["TopMetal1", 1006.20, 3.00],
  ["TopMetal1", 1006.20, 964.68],
  ["TopMetal1", 930.96, 3.00],
  ["TopMetal1", 930.96, 964.68],
  ["TopMetal1", 855.72, 3.00],
  ["TopMetal1", 855.72, 964.68],
  ["TopMetal1", 780.48, 3.00],
  ["TopMetal1", 780.48, 964.68],
  ["TopMetal1", 705.24, 3.00],
  ["TopMetal1", 705.24, 964.68],
  ["TopMetal1", 630.00, 3.00],
  ["TopMetal1", 630.00, 964.68],
  ["TopMetal1", 554.76, 3.00],
  ["TopMetal1", 554.76, 964.68],
  ["TopMetal1", 479.52, 3.00],
  ["TopMetal1", 479.52, 964.68],
  ["TopMetal1", 404.28, 3.00],
  ["TopMetal1", 404.28, 964.68],
  ["TopMetal1", 329.04, 3.00],
  ["TopMetal1", 329.04, 964.68],
  ["TopMetal1", 253.80, 3.00],
  ["TopMetal1", 253.80, 964.68],
  ["TopMetal1", 178.56, 3.00],
  ["TopMetal1", 178.56, 964.68],
  ["TopMetal1", 103.32, 3.00],
  ["TopMetal1", 103.32, 964.68],
  ["TopMetal1", 28.08, 3.00],
  ["TopMetal1", 28.08, 964.68]
]
