# Written by flow/scripts/sources.tcl (make sources-part) from the partition's power grid
[power]
sources.VDD = [
  ["TopMetal1", 1595.58, 3.00],
  ["TopMetal1", 1595.58, 964.68],
  ["TopMetal1", 1520.34, 3.00],
  ["TopMetal1", 1520.34, 964.68],
  ["TopMetal1", 1445.10, 3.00],
  ["TopMetal1", 1445.10, 964.68],
  ["TopMetal1", 1369.86, 3.00],
  ["TopMetal1", 1369.86, 964.68],
  ["TopMetal1", 1294.62, 3.00],
  ["TopMetal1", 1294.62, 964.68],
  ["TopMetal1", 1219.38, 3.00],
  ["TopMetal1", 1219.38, 964.68],
  ["TopMetal1", 1144.14, 3.00],
  ["TopMetal1", 1144.14, 964.68],
  ["TopMetal1", 1068.90, 3.00],
  ["TopMetal1", 1068.90, 964.68],
  ["TopMetal1", 993.66, 3.00],
  ["TopMetal1", 993.66, 964.68],
  ["TopMetal1", 918.42, 3.00],
  ["TopMetal1", 918.42, 964.68],
  ["TopMetal1", 843.18, 3.00],
  ["TopMetal1", 843.18, 964.68],
  ["TopMetal1", 767.94, 3.00],
  ["TopMetal1", 767.94, 964.68],
  ["TopMetal1", 692.70, 3.00],
  ["TopMetal1", 692.70, 964.68],
  ["TopMetal1", 617.46, 3.00],
  ["TopMetal1", 617.46, 964.68],
  ["TopMetal1", 542.22, 3.00],
  ["TopMetal1", 542.22, 964.68],
  ["TopMetal1", 466.98, 3.00],
  ["TopMetal1", 466.98, 964.68],
  ["TopMetal1", 391.74, 3.00],
  ["TopMetal1", 391.74, 964.68],
  ["TopMetal1", 316.50, 3.00],
  ["TopMetal1", 316.50, 964.68],
  ["TopMetal1", 241.26, 3.00],
  ["TopMetal1", 241.26, 964.68],
  ["TopMetal1", 166.02, 3.00],
  ["TopMetal1", 166.02, 964.68],
  ["TopMetal1", 90.78, 3.00],
  ["TopMetal1", 90.78, 964.68],
  ["TopMetal1", 1545.42, 3.00],
  ["TopMetal1", 1545.42, 964.68],
  ["TopMetal1", 1470.18, 3.00],
  ["TopMetal1", 1470.18, 964.68],
  ["TopMetal1", 1394.94, 3.00],
  ["TopMetal1", 1394.94, 964.68],
  ["TopMetal1", 1319.70, 3.00],
  ["TopMetal1", 1319.70, 964.68],
  ["TopMetal1", 1244.46, 3.00],
  ["TopMetal1", 1244.46, 964.68],
  ["TopMetal1", 1169.22, 3.00],
  ["TopMetal1", 1169.22, 964.68],
  ["TopMetal1", 1093.98, 3.00],
  ["TopMetal1", 1093.98, 964.68],
  ["TopMetal1", 1018.74, 3.00],
  ["TopMetal1", 1018.74, 964.68],
  ["TopMetal1", 943.50, 3.00],
  ["TopMetal1", 943.50, 964.68],
  ["TopMetal1", 868.26, 3.00],
  ["TopMetal1", 868.26, 964.68],
  ["TopMetal1", 793.02, 3.00],
  ["TopMetal1", 793.02, 964.68],
  ["TopMetal1", 717.78, 3.00],
  ["TopMetal1", 717.78, 964.68],
  ["TopMetal1", 642.54, 3.00],
  ["TopMetal1", 642.54, 964.68],
  ["TopMetal1", 567.30, 3.00],
  ["TopMetal1", 567.30, 964.68],
  ["TopMetal1", 492.06, 3.00],
  ["TopMetal1", 492.06, 964.68],
  ["TopMetal1", 416.82, 3.00],
  ["TopMetal1", 416.82, 964.68],
  ["TopMetal1", 341.58, 3.00],
  ["TopMetal1", 341.58, 964.68],
  ["TopMetal1", 266.34, 3.00],
  ["TopMetal1", 266.34, 964.68],
  ["TopMetal1", 191.10, 3.00],
  ["TopMetal1", 191.10, 964.68],
  ["TopMetal1", 115.86, 3.00],
  ["TopMetal1", 115.86, 964.68],
  ["TopMetal1", 40.62, 3.00],
  ["TopMetal1", 40.62, 964.68],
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
  ["TopMetal1", 1583.04, 3.00],
  ["TopMetal1", 1583.04, 964.68],
  ["TopMetal1", 1507.80, 3.00],
  ["TopMetal1", 1507.80, 964.68],
  ["TopMetal1", 1432.56, 3.00],
  ["TopMetal1", 1432.56, 964.68],
  ["TopMetal1", 1357.32, 3.00],
  ["TopMetal1", 1357.32, 964.68],
  ["TopMetal1", 1282.08, 3.00],
  ["TopMetal1", 1282.08, 964.68],
  ["TopMetal1", 1206.84, 3.00],
  ["TopMetal1", 1206.84, 964.68],
  ["TopMetal1", 1131.60, 3.00],
  ["TopMetal1", 1131.60, 964.68],
  ["TopMetal1", 1056.36, 3.00],
  ["TopMetal1", 1056.36, 964.68],
  ["TopMetal1", 981.12, 3.00],
  ["TopMetal1", 981.12, 964.68],
  ["TopMetal1", 905.88, 3.00],
  ["TopMetal1", 905.88, 964.68],
  ["TopMetal1", 830.64, 3.00],
  ["TopMetal1", 830.64, 964.68],
  ["TopMetal1", 755.40, 3.00],
  ["TopMetal1", 755.40, 964.68],
  ["TopMetal1", 680.16, 3.00],
  ["TopMetal1", 680.16, 964.68],
  ["TopMetal1", 604.92, 3.00],
  ["TopMetal1", 604.92, 964.68],
  ["TopMetal1", 529.68, 3.00],
  ["TopMetal1", 529.68, 964.68],
  ["TopMetal1", 454.44, 3.00],
  ["TopMetal1", 454.44, 964.68],
  ["TopMetal1", 379.20, 3.00],
  ["TopMetal1", 379.20, 964.68],
  ["TopMetal1", 303.96, 3.00],
  ["TopMetal1", 303.96, 964.68],
  ["TopMetal1", 228.72, 3.00],
  ["TopMetal1", 228.72, 964.68],
  ["TopMetal1", 153.48, 3.00],
  ["TopMetal1", 153.48, 964.68],
  ["TopMetal1", 78.24, 3.00],
  ["TopMetal1", 78.24, 964.68],
  ["TopMetal1", 1557.96, 3.00],
  ["TopMetal1", 1557.96, 964.68],
  ["TopMetal1", 1482.72, 3.00],
  ["TopMetal1", 1482.72, 964.68],
  ["TopMetal1", 1407.48, 3.00],
  ["TopMetal1", 1407.48, 964.68],
  ["TopMetal1", 1332.24, 3.00],
  ["TopMetal1", 1332.24, 964.68],
  ["TopMetal1", 1257.00, 3.00],
  ["TopMetal1", 1257.00, 964.68],
  ["TopMetal1", 1181.76, 3.00],
  ["TopMetal1", 1181.76, 964.68],
  ["TopMetal1", 1106.52, 3.00],
  ["TopMetal1", 1106.52, 964.68],
  ["TopMetal1", 1031.28, 3.00],
  ["TopMetal1", 1031.28, 964.68],
  ["TopMetal1", 956.04, 3.00],
  ["TopMetal1", 956.04, 964.68],
  ["TopMetal1", 880.80, 3.00],
  ["TopMetal1", 880.80, 964.68],
  ["TopMetal1", 805.56, 3.00],
  ["TopMetal1", 805.56, 964.68],
  ["TopMetal1", 730.32, 3.00],
  ["TopMetal1", 730.32, 964.68],
  ["TopMetal1", 655.08, 3.00],
  ["TopMetal1", 655.08, 964.68],
  ["TopMetal1", 579.84, 3.00],
  ["TopMetal1", 579.84, 964.68],
  ["TopMetal1", 504.60, 3.00],
  ["TopMetal1", 504.60, 964.68],
  ["TopMetal1", 429.36, 3.00],
  ["TopMetal1", 429.36, 964.68],
  ["TopMetal1", 354.12, 3.00],
  ["TopMetal1", 354.12, 964.68],
  ["TopMetal1", 278.88, 3.00],
  ["TopMetal1", 278.88, 964.68],
  ["TopMetal1", 203.64, 3.00],
  ["TopMetal1", 203.64, 964.68],
  ["TopMetal1", 128.40, 3.00],
  ["TopMetal1", 128.40, 964.68],
  ["TopMetal1", 53.16, 3.00],
  ["TopMetal1", 53.16, 964.68],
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
