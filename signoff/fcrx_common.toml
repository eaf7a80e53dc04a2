# ------------------------------------------------------------------------------
#  fcrx_common.toml : modes, macros, power, decks and crossings of fcrx
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fcrx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fcrx_shift.sdc"]

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# ------------------------------------------------------------------------------
#  Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# Scan ports are constrained in both modes; the functional ports keep their
# budgets in shift, where they only need to stay bounded.

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "pcs_*"
modes     = ["shift"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = "host_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "apb_p*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
#  Static IR drop
# ------------------------------------------------------------------------------

# Written by scripts/feed_points.py from the final layout: TopMetal2
# straps every 200 um crossing the TopMetal1 straps
[power]
sources.VDD = [
  ["TopMetal1", 51.58, 100.00], ["TopMetal1", 51.58, 300.00], ["TopMetal1", 51.58, 500.00],
  ["TopMetal1", 51.58, 700.00], ["TopMetal1", 51.58, 900.00], ["TopMetal1", 51.58, 1100.00],
  ["TopMetal1", 51.58, 1300.00], ["TopMetal1", 51.58, 1500.00], ["TopMetal1", 126.94, 100.00],
  ["TopMetal1", 126.94, 300.00], ["TopMetal1", 126.94, 500.00], ["TopMetal1", 126.94, 700.00],
  ["TopMetal1", 126.94, 900.00], ["TopMetal1", 126.94, 1100.00], ["TopMetal1", 126.94, 1300.00],
  ["TopMetal1", 126.94, 1500.00], ["TopMetal1", 202.30, 100.00], ["TopMetal1", 202.30, 300.00],
  ["TopMetal1", 202.30, 500.00], ["TopMetal1", 202.30, 700.00], ["TopMetal1", 202.30, 900.00],
  ["TopMetal1", 202.30, 1100.00], ["TopMetal1", 202.30, 1300.00], ["TopMetal1", 202.30, 1500.00],
  ["TopMetal1", 277.66, 100.00], ["TopMetal1", 277.66, 300.00], ["TopMetal1", 277.66, 500.00],
  ["TopMetal1", 277.66, 700.00], ["TopMetal1", 277.66, 900.00], ["TopMetal1", 277.66, 1100.00],
  ["TopMetal1", 277.66, 1300.00], ["TopMetal1", 277.66, 1500.00], ["TopMetal1", 353.02, 100.00],
  ["TopMetal1", 353.02, 300.00], ["TopMetal1", 353.02, 500.00], ["TopMetal1", 353.02, 700.00],
  ["TopMetal1", 353.02, 900.00], ["TopMetal1", 353.02, 1100.00], ["TopMetal1", 353.02, 1300.00],
  ["TopMetal1", 353.02, 1500.00], ["TopMetal1", 428.38, 100.00], ["TopMetal1", 428.38, 300.00],
  ["TopMetal1", 428.38, 500.00], ["TopMetal1", 428.38, 700.00], ["TopMetal1", 428.38, 900.00],
  ["TopMetal1", 428.38, 1100.00], ["TopMetal1", 428.38, 1300.00], ["TopMetal1", 428.38, 1500.00],
  ["TopMetal1", 503.74, 100.00], ["TopMetal1", 503.74, 300.00], ["TopMetal1", 503.74, 500.00],
  ["TopMetal1", 503.74, 700.00], ["TopMetal1", 503.74, 900.00], ["TopMetal1", 503.74, 1100.00],
  ["TopMetal1", 503.74, 1300.00], ["TopMetal1", 503.74, 1500.00], ["TopMetal1", 579.10, 100.00],
  ["TopMetal1", 579.10, 300.00], ["TopMetal1", 579.10, 500.00], ["TopMetal1", 579.10, 700.00],
  ["TopMetal1", 579.10, 900.00], ["TopMetal1", 579.10, 1100.00], ["TopMetal1", 579.10, 1300.00],
  ["TopMetal1", 579.10, 1500.00], ["TopMetal1", 654.46, 100.00], ["TopMetal1", 654.46, 300.00],
  ["TopMetal1", 654.46, 500.00], ["TopMetal1", 654.46, 700.00], ["TopMetal1", 654.46, 900.00],
  ["TopMetal1", 654.46, 1100.00], ["TopMetal1", 654.46, 1300.00], ["TopMetal1", 654.46, 1500.00],
  ["TopMetal1", 729.82, 100.00], ["TopMetal1", 729.82, 300.00], ["TopMetal1", 729.82, 500.00],
  ["TopMetal1", 729.82, 700.00], ["TopMetal1", 729.82, 900.00], ["TopMetal1", 729.82, 1100.00],
  ["TopMetal1", 729.82, 1300.00], ["TopMetal1", 729.82, 1500.00], ["TopMetal1", 805.18, 100.00],
  ["TopMetal1", 805.18, 300.00], ["TopMetal1", 805.18, 500.00], ["TopMetal1", 805.18, 700.00],
  ["TopMetal1", 805.18, 900.00], ["TopMetal1", 805.18, 1100.00], ["TopMetal1", 805.18, 1300.00],
  ["TopMetal1", 805.18, 1500.00], ["TopMetal1", 880.54, 100.00], ["TopMetal1", 880.54, 300.00],
  ["TopMetal1", 880.54, 500.00], ["TopMetal1", 880.54, 700.00], ["TopMetal1", 880.54, 900.00],
  ["TopMetal1", 880.54, 1100.00], ["TopMetal1", 880.54, 1300.00], ["TopMetal1", 880.54, 1500.00],
  ["TopMetal1", 955.90, 100.00], ["TopMetal1", 955.90, 300.00], ["TopMetal1", 955.90, 500.00],
  ["TopMetal1", 955.90, 700.00], ["TopMetal1", 955.90, 900.00], ["TopMetal1", 955.90, 1100.00],
  ["TopMetal1", 955.90, 1300.00], ["TopMetal1", 955.90, 1500.00], ["TopMetal1", 1031.26, 100.00],
  ["TopMetal1", 1031.26, 300.00], ["TopMetal1", 1031.26, 500.00], ["TopMetal1", 1031.26, 700.00],
  ["TopMetal1", 1031.26, 900.00], ["TopMetal1", 1031.26, 1100.00], ["TopMetal1", 1031.26, 1300.00],
  ["TopMetal1", 1031.26, 1500.00], ["TopMetal1", 1106.62, 100.00], ["TopMetal1", 1106.62, 300.00],
  ["TopMetal1", 1106.62, 500.00], ["TopMetal1", 1106.62, 700.00], ["TopMetal1", 1106.62, 900.00],
  ["TopMetal1", 1106.62, 1100.00], ["TopMetal1", 1106.62, 1300.00], ["TopMetal1", 1106.62, 1500.00],
  ["TopMetal1", 1181.98, 100.00], ["TopMetal1", 1181.98, 300.00], ["TopMetal1", 1181.98, 500.00],
  ["TopMetal1", 1181.98, 700.00], ["TopMetal1", 1181.98, 900.00], ["TopMetal1", 1181.98, 1100.00],
  ["TopMetal1", 1181.98, 1300.00], ["TopMetal1", 1181.98, 1500.00], ["TopMetal1", 1257.34, 100.00],
  ["TopMetal1", 1257.34, 300.00], ["TopMetal1", 1257.34, 500.00], ["TopMetal1", 1257.34, 700.00],
  ["TopMetal1", 1257.34, 900.00], ["TopMetal1", 1257.34, 1100.00], ["TopMetal1", 1257.34, 1300.00],
  ["TopMetal1", 1257.34, 1500.00], ["TopMetal1", 1332.70, 100.00], ["TopMetal1", 1332.70, 300.00],
  ["TopMetal1", 1332.70, 500.00], ["TopMetal1", 1332.70, 700.00], ["TopMetal1", 1332.70, 900.00],
  ["TopMetal1", 1332.70, 1100.00], ["TopMetal1", 1332.70, 1300.00], ["TopMetal1", 1332.70, 1500.00],
  ["TopMetal1", 1408.06, 100.00], ["TopMetal1", 1408.06, 300.00], ["TopMetal1", 1408.06, 500.00],
  ["TopMetal1", 1408.06, 700.00], ["TopMetal1", 1408.06, 900.00], ["TopMetal1", 1408.06, 1100.00],
  ["TopMetal1", 1408.06, 1300.00], ["TopMetal1", 1408.06, 1500.00], ["TopMetal1", 1483.42, 100.00],
  ["TopMetal1", 1483.42, 300.00], ["TopMetal1", 1483.42, 500.00], ["TopMetal1", 1483.42, 700.00],
  ["TopMetal1", 1483.42, 900.00], ["TopMetal1", 1483.42, 1100.00], ["TopMetal1", 1483.42, 1300.00],
  ["TopMetal1", 1483.42, 1500.00], ["TopMetal1", 1558.78, 100.00], ["TopMetal1", 1558.78, 300.00],
  ["TopMetal1", 1558.78, 500.00], ["TopMetal1", 1558.78, 700.00], ["TopMetal1", 1558.78, 900.00],
  ["TopMetal1", 1558.78, 1100.00], ["TopMetal1", 1558.78, 1300.00], ["TopMetal1", 1558.78, 1500.00],
  ["TopMetal1", 1634.14, 100.00], ["TopMetal1", 1634.14, 300.00], ["TopMetal1", 1634.14, 500.00],
  ["TopMetal1", 1634.14, 700.00], ["TopMetal1", 1634.14, 900.00], ["TopMetal1", 1634.14, 1100.00],
  ["TopMetal1", 1634.14, 1300.00], ["TopMetal1", 1634.14, 1500.00], ["TopMetal1", 1709.50, 100.00],
  ["TopMetal1", 1709.50, 300.00], ["TopMetal1", 1709.50, 500.00], ["TopMetal1", 1709.50, 700.00],
  ["TopMetal1", 1709.50, 900.00], ["TopMetal1", 1709.50, 1100.00], ["TopMetal1", 1709.50, 1300.00],
  ["TopMetal1", 1709.50, 1500.00], ["TopMetal1", 1784.86, 100.00], ["TopMetal1", 1784.86, 300.00],
  ["TopMetal1", 1784.86, 500.00], ["TopMetal1", 1784.86, 700.00], ["TopMetal1", 1784.86, 900.00],
  ["TopMetal1", 1784.86, 1100.00], ["TopMetal1", 1784.86, 1300.00], ["TopMetal1", 1784.86, 1500.00],
  ["TopMetal1", 1860.22, 100.00], ["TopMetal1", 1860.22, 300.00], ["TopMetal1", 1860.22, 500.00],
  ["TopMetal1", 1860.22, 700.00], ["TopMetal1", 1860.22, 900.00], ["TopMetal1", 1860.22, 1100.00],
  ["TopMetal1", 1860.22, 1300.00], ["TopMetal1", 1860.22, 1500.00], ["TopMetal1", 1935.58, 100.00],
  ["TopMetal1", 1935.58, 300.00], ["TopMetal1", 1935.58, 500.00], ["TopMetal1", 1935.58, 700.00],
  ["TopMetal1", 1935.58, 900.00], ["TopMetal1", 1935.58, 1100.00], ["TopMetal1", 1935.58, 1300.00],
  ["TopMetal1", 1935.58, 1500.00], ["TopMetal1", 2010.94, 100.00], ["TopMetal1", 2010.94, 300.00],
  ["TopMetal1", 2010.94, 500.00], ["TopMetal1", 2010.94, 700.00], ["TopMetal1", 2010.94, 900.00],
  ["TopMetal1", 2010.94, 1100.00], ["TopMetal1", 2010.94, 1300.00], ["TopMetal1", 2010.94, 1500.00],
  ["TopMetal1", 2086.30, 100.00], ["TopMetal1", 2086.30, 300.00], ["TopMetal1", 2086.30, 500.00],
  ["TopMetal1", 2086.30, 700.00], ["TopMetal1", 2086.30, 900.00], ["TopMetal1", 2086.30, 1100.00],
  ["TopMetal1", 2086.30, 1300.00], ["TopMetal1", 2086.30, 1500.00], ["TopMetal1", 2161.66, 100.00],
  ["TopMetal1", 2161.66, 300.00], ["TopMetal1", 2161.66, 500.00], ["TopMetal1", 2161.66, 700.00],
  ["TopMetal1", 2161.66, 900.00], ["TopMetal1", 2161.66, 1100.00], ["TopMetal1", 2161.66, 1300.00],
  ["TopMetal1", 2161.66, 1500.00], ["TopMetal1", 2237.02, 100.00], ["TopMetal1", 2237.02, 300.00],
  ["TopMetal1", 2237.02, 500.00], ["TopMetal1", 2237.02, 700.00], ["TopMetal1", 2237.02, 900.00],
  ["TopMetal1", 2237.02, 1100.00], ["TopMetal1", 2237.02, 1300.00], ["TopMetal1", 2237.02, 1500.00],
  ["TopMetal1", 2312.38, 100.00], ["TopMetal1", 2312.38, 300.00], ["TopMetal1", 2312.38, 500.00],
  ["TopMetal1", 2312.38, 700.00], ["TopMetal1", 2312.38, 900.00], ["TopMetal1", 2312.38, 1100.00],
  ["TopMetal1", 2312.38, 1300.00], ["TopMetal1", 2312.38, 1500.00], ["TopMetal1", 2387.74, 100.00],
  ["TopMetal1", 2387.74, 300.00], ["TopMetal1", 2387.74, 500.00], ["TopMetal1", 2387.74, 700.00],
  ["TopMetal1", 2387.74, 900.00], ["TopMetal1", 2387.74, 1100.00], ["TopMetal1", 2387.74, 1300.00],
  ["TopMetal1", 2387.74, 1500.00], ["TopMetal1", 2463.10, 100.00], ["TopMetal1", 2463.10, 300.00],
  ["TopMetal1", 2463.10, 500.00], ["TopMetal1", 2463.10, 700.00], ["TopMetal1", 2463.10, 900.00],
  ["TopMetal1", 2463.10, 1100.00], ["TopMetal1", 2463.10, 1300.00], ["TopMetal1", 2463.10, 1500.00],
]
sources.VSS = [
  ["TopMetal1", 13.90, 100.00], ["TopMetal1", 13.90, 300.00], ["TopMetal1", 13.90, 500.00],
  ["TopMetal1", 13.90, 700.00], ["TopMetal1", 13.90, 900.00], ["TopMetal1", 13.90, 1100.00],
  ["TopMetal1", 13.90, 1300.00], ["TopMetal1", 13.90, 1500.00], ["TopMetal1", 89.26, 100.00],
  ["TopMetal1", 89.26, 300.00], ["TopMetal1", 89.26, 500.00], ["TopMetal1", 89.26, 700.00],
  ["TopMetal1", 89.26, 900.00], ["TopMetal1", 89.26, 1100.00], ["TopMetal1", 89.26, 1300.00],
  ["TopMetal1", 89.26, 1500.00], ["TopMetal1", 164.62, 100.00], ["TopMetal1", 164.62, 300.00],
  ["TopMetal1", 164.62, 500.00], ["TopMetal1", 164.62, 700.00], ["TopMetal1", 164.62, 900.00],
  ["TopMetal1", 164.62, 1100.00], ["TopMetal1", 164.62, 1300.00], ["TopMetal1", 164.62, 1500.00],
  ["TopMetal1", 239.98, 100.00], ["TopMetal1", 239.98, 300.00], ["TopMetal1", 239.98, 500.00],
  ["TopMetal1", 239.98, 700.00], ["TopMetal1", 239.98, 900.00], ["TopMetal1", 239.98, 1100.00],
  ["TopMetal1", 239.98, 1300.00], ["TopMetal1", 239.98, 1500.00], ["TopMetal1", 315.34, 100.00],
  ["TopMetal1", 315.34, 300.00], ["TopMetal1", 315.34, 500.00], ["TopMetal1", 315.34, 700.00],
  ["TopMetal1", 315.34, 900.00], ["TopMetal1", 315.34, 1100.00], ["TopMetal1", 315.34, 1300.00],
  ["TopMetal1", 315.34, 1500.00], ["TopMetal1", 390.70, 100.00], ["TopMetal1", 390.70, 300.00],
  ["TopMetal1", 390.70, 500.00], ["TopMetal1", 390.70, 700.00], ["TopMetal1", 390.70, 900.00],
  ["TopMetal1", 390.70, 1100.00], ["TopMetal1", 390.70, 1300.00], ["TopMetal1", 390.70, 1500.00],
  ["TopMetal1", 466.06, 100.00], ["TopMetal1", 466.06, 300.00], ["TopMetal1", 466.06, 500.00],
  ["TopMetal1", 466.06, 700.00], ["TopMetal1", 466.06, 900.00], ["TopMetal1", 466.06, 1100.00],
  ["TopMetal1", 466.06, 1300.00], ["TopMetal1", 466.06, 1500.00], ["TopMetal1", 541.42, 100.00],
  ["TopMetal1", 541.42, 300.00], ["TopMetal1", 541.42, 500.00], ["TopMetal1", 541.42, 700.00],
  ["TopMetal1", 541.42, 900.00], ["TopMetal1", 541.42, 1100.00], ["TopMetal1", 541.42, 1300.00],
  ["TopMetal1", 541.42, 1500.00], ["TopMetal1", 616.78, 100.00], ["TopMetal1", 616.78, 300.00],
  ["TopMetal1", 616.78, 500.00], ["TopMetal1", 616.78, 700.00], ["TopMetal1", 616.78, 900.00],
  ["TopMetal1", 616.78, 1100.00], ["TopMetal1", 616.78, 1300.00], ["TopMetal1", 616.78, 1500.00],
  ["TopMetal1", 692.14, 100.00], ["TopMetal1", 692.14, 300.00], ["TopMetal1", 692.14, 500.00],
  ["TopMetal1", 692.14, 700.00], ["TopMetal1", 692.14, 900.00], ["TopMetal1", 692.14, 1100.00],
  ["TopMetal1", 692.14, 1300.00], ["TopMetal1", 692.14, 1500.00], ["TopMetal1", 767.50, 100.00],
  ["TopMetal1", 767.50, 300.00], ["TopMetal1", 767.50, 500.00], ["TopMetal1", 767.50, 700.00],
  ["TopMetal1", 767.50, 900.00], ["TopMetal1", 767.50, 1100.00], ["TopMetal1", 767.50, 1300.00],
  ["TopMetal1", 767.50, 1500.00], ["TopMetal1", 842.86, 100.00], ["TopMetal1", 842.86, 300.00],
  ["TopMetal1", 842.86, 500.00], ["TopMetal1", 842.86, 700.00], ["TopMetal1", 842.86, 900.00],
  ["TopMetal1", 842.86, 1100.00], ["TopMetal1", 842.86, 1300.00], ["TopMetal1", 842.86, 1500.00],
  ["TopMetal1", 918.22, 100.00], ["TopMetal1", 918.22, 300.00], ["TopMetal1", 918.22, 500.00],
  ["TopMetal1", 918.22, 700.00], ["TopMetal1", 918.22, 900.00], ["TopMetal1", 918.22, 1100.00],
  ["TopMetal1", 918.22, 1300.00], ["TopMetal1", 918.22, 1500.00], ["TopMetal1", 993.58, 100.00],
  ["TopMetal1", 993.58, 300.00], ["TopMetal1", 993.58, 500.00], ["TopMetal1", 993.58, 700.00],
  ["TopMetal1", 993.58, 900.00], ["TopMetal1", 993.58, 1100.00], ["TopMetal1", 993.58, 1300.00],
  ["TopMetal1", 993.58, 1500.00], ["TopMetal1", 1068.94, 100.00], ["TopMetal1", 1068.94, 300.00],
  ["TopMetal1", 1068.94, 500.00], ["TopMetal1", 1068.94, 700.00], ["TopMetal1", 1068.94, 900.00],
  ["TopMetal1", 1068.94, 1100.00], ["TopMetal1", 1068.94, 1300.00], ["TopMetal1", 1068.94, 1500.00],
  ["TopMetal1", 1144.30, 100.00], ["TopMetal1", 1144.30, 300.00], ["TopMetal1", 1144.30, 500.00],
  ["TopMetal1", 1144.30, 700.00], ["TopMetal1", 1144.30, 900.00], ["TopMetal1", 1144.30, 1100.00],
  ["TopMetal1", 1144.30, 1300.00], ["TopMetal1", 1144.30, 1500.00], ["TopMetal1", 1219.66, 100.00],
  ["TopMetal1", 1219.66, 300.00], ["TopMetal1", 1219.66, 500.00], ["TopMetal1", 1219.66, 700.00],
  ["TopMetal1", 1219.66, 900.00], ["TopMetal1", 1219.66, 1100.00], ["TopMetal1", 1219.66, 1300.00],
  ["TopMetal1", 1219.66, 1500.00], ["TopMetal1", 1295.02, 100.00], ["TopMetal1", 1295.02, 300.00],
  ["TopMetal1", 1295.02, 500.00], ["TopMetal1", 1295.02, 700.00], ["TopMetal1", 1295.02, 900.00],
  ["TopMetal1", 1295.02, 1100.00], ["TopMetal1", 1295.02, 1300.00], ["TopMetal1", 1295.02, 1500.00],
  ["TopMetal1", 1370.38, 100.00], ["TopMetal1", 1370.38, 300.00], ["TopMetal1", 1370.38, 500.00],
  ["TopMetal1", 1370.38, 700.00], ["TopMetal1", 1370.38, 900.00], ["TopMetal1", 1370.38, 1100.00],
  ["TopMetal1", 1370.38, 1300.00], ["TopMetal1", 1370.38, 1500.00], ["TopMetal1", 1445.74, 100.00],
  ["TopMetal1", 1445.74, 300.00], ["TopMetal1", 1445.74, 500.00], ["TopMetal1", 1445.74, 700.00],
  ["TopMetal1", 1445.74, 900.00], ["TopMetal1", 1445.74, 1100.00], ["TopMetal1", 1445.74, 1300.00],
  ["TopMetal1", 1445.74, 1500.00], ["TopMetal1", 1521.10, 100.00], ["TopMetal1", 1521.10, 300.00],
  ["TopMetal1", 1521.10, 500.00], ["TopMetal1", 1521.10, 700.00], ["TopMetal1", 1521.10, 900.00],
  ["TopMetal1", 1521.10, 1100.00], ["TopMetal1", 1521.10, 1300.00], ["TopMetal1", 1521.10, 1500.00],
  ["TopMetal1", 1596.46, 100.00], ["TopMetal1", 1596.46, 300.00], ["TopMetal1", 1596.46, 500.00],
  ["TopMetal1", 1596.46, 700.00], ["TopMetal1", 1596.46, 900.00], ["TopMetal1", 1596.46, 1100.00],
  ["TopMetal1", 1596.46, 1300.00], ["TopMetal1", 1596.46, 1500.00], ["TopMetal1", 1671.82, 100.00],
  ["TopMetal1", 1671.82, 300.00], ["TopMetal1", 1671.82, 500.00], ["TopMetal1", 1671.82, 700.00],
  ["TopMetal1", 1671.82, 900.00], ["TopMetal1", 1671.82, 1100.00], ["TopMetal1", 1671.82, 1300.00],
  ["TopMetal1", 1671.82, 1500.00], ["TopMetal1", 1747.18, 100.00], ["TopMetal1", 1747.18, 300.00],
  ["TopMetal1", 1747.18, 500.00], ["TopMetal1", 1747.18, 700.00], ["TopMetal1", 1747.18, 900.00],
  ["TopMetal1", 1747.18, 1100.00], ["TopMetal1", 1747.18, 1300.00], ["TopMetal1", 1747.18, 1500.00],
  ["TopMetal1", 1822.54, 100.00], ["TopMetal1", 1822.54, 300.00], ["TopMetal1", 1822.54, 500.00],
  ["TopMetal1", 1822.54, 700.00], ["TopMetal1", 1822.54, 900.00], ["TopMetal1", 1822.54, 1100.00],
  ["TopMetal1", 1822.54, 1300.00], ["TopMetal1", 1822.54, 1500.00], ["TopMetal1", 1897.90, 100.00],
  ["TopMetal1", 1897.90, 300.00], ["TopMetal1", 1897.90, 500.00], ["TopMetal1", 1897.90, 700.00],
  ["TopMetal1", 1897.90, 900.00], ["TopMetal1", 1897.90, 1100.00], ["TopMetal1", 1897.90, 1300.00],
  ["TopMetal1", 1897.90, 1500.00], ["TopMetal1", 1973.26, 100.00], ["TopMetal1", 1973.26, 300.00],
  ["TopMetal1", 1973.26, 500.00], ["TopMetal1", 1973.26, 700.00], ["TopMetal1", 1973.26, 900.00],
  ["TopMetal1", 1973.26, 1100.00], ["TopMetal1", 1973.26, 1300.00], ["TopMetal1", 1973.26, 1500.00],
  ["TopMetal1", 2048.62, 100.00], ["TopMetal1", 2048.62, 300.00], ["TopMetal1", 2048.62, 500.00],
  ["TopMetal1", 2048.62, 700.00], ["TopMetal1", 2048.62, 900.00], ["TopMetal1", 2048.62, 1100.00],
  ["TopMetal1", 2048.62, 1300.00], ["TopMetal1", 2048.62, 1500.00], ["TopMetal1", 2123.98, 100.00],
  ["TopMetal1", 2123.98, 300.00], ["TopMetal1", 2123.98, 500.00], ["TopMetal1", 2123.98, 700.00],
  ["TopMetal1", 2123.98, 900.00], ["TopMetal1", 2123.98, 1100.00], ["TopMetal1", 2123.98, 1300.00],
  ["TopMetal1", 2123.98, 1500.00], ["TopMetal1", 2199.34, 100.00], ["TopMetal1", 2199.34, 300.00],
  ["TopMetal1", 2199.34, 500.00], ["TopMetal1", 2199.34, 700.00], ["TopMetal1", 2199.34, 900.00],
  ["TopMetal1", 2199.34, 1100.00], ["TopMetal1", 2199.34, 1300.00], ["TopMetal1", 2199.34, 1500.00],
  ["TopMetal1", 2274.70, 100.00], ["TopMetal1", 2274.70, 300.00], ["TopMetal1", 2274.70, 500.00],
  ["TopMetal1", 2274.70, 700.00], ["TopMetal1", 2274.70, 900.00], ["TopMetal1", 2274.70, 1100.00],
  ["TopMetal1", 2274.70, 1300.00], ["TopMetal1", 2274.70, 1500.00], ["TopMetal1", 2350.06, 100.00],
  ["TopMetal1", 2350.06, 300.00], ["TopMetal1", 2350.06, 500.00], ["TopMetal1", 2350.06, 700.00],
  ["TopMetal1", 2350.06, 900.00], ["TopMetal1", 2350.06, 1100.00], ["TopMetal1", 2350.06, 1300.00],
  ["TopMetal1", 2350.06, 1500.00], ["TopMetal1", 2425.42, 100.00], ["TopMetal1", 2425.42, 300.00],
  ["TopMetal1", 2425.42, 500.00], ["TopMetal1", 2425.42, 700.00], ["TopMetal1", 2425.42, 900.00],
  ["TopMetal1", 2425.42, 1100.00], ["TopMetal1", 2425.42, 1300.00], ["TopMetal1", 2425.42, 1500.00],
]

# ------------------------------------------------------------------------------
#  Decks
# ------------------------------------------------------------------------------

# The block has over 10,000 cells, so the kit's extra rules are left out as
# at a release; the main rules run in full. With them the check ran past an
# hour on this 4.1 mm2 die.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
#  Inputs that the logic does not read
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word addressed, and no writable field lies above bit 23 (Interface, section 8)"

# ------------------------------------------------------------------------------
#  Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_core.cfg_ack", "u_apb.u_core.read_ack", "u_apb.u_slave.cfg_request",
          "u_apb.u_slave.read_request", "u_port_a.release_gray", "u_port_a.u_fifo.read_gray",
          "u_port_a.u_fifo.write_gray", "u_port_b.release_gray", "u_port_b.u_fifo.read_gray",
          "u_port_b.u_fifo.write_gray"]
reason = "toggle handshakes of the APB registers; Gray-coded FIFO pointers and released-credit counts"

[[crossing]]
scheme = "reset"
from   = ["line_rst_n"]
to     = ["u_line_reset.stage1", "u_line_reset.stage2"]
reason = "asynchronous assertion, release through the line-clock reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "asynchronous assertion, release through the core-clock reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "asynchronous assertion, release through the APB-clock reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_ready", "line_ready", "u_apb.u_core.core_alive"]
reason = "each domain's out-of-reset flag is a plain flop, cleared by its own domain's synchronized reset, that the other domains read only through a two-flop synchronizer (Specification, section 6.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_port_a.u_fifo.g_row[*].row_word", "u_port_b.u_fifo.g_row[*].row_word"]
to     = ["u_port_a.u_fifo.read_word", "u_port_b.u_fifo.read_word"]
reason = "line FIFO rows, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_core.read_data"]
to     = ["u_apb.u_slave.apb_prdata"]
reason = "register snapshot, held until the synchronized read acknowledge lets the APB side take it"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_slave.read_index"]
to     = ["u_apb.u_core.read_data"]
reason = "register index, held while the synchronized read request is served"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_slave.cfg_command", "u_apb.u_slave.cfg_timeout_tick", "u_apb.u_slave.cfg_irq_enable"]
reason = "configuration and commands, held while the synchronized configuration request loads them"
