# Probe-lane partition: settings of every grade and kit

# supply feed
# The partition is fed where the top's stacked vias from its M9 straps (10 um pitch)
# land on its M6 straps, as they lie under u_lane0. The points are written by
# flow/top/bump_sources.py --landing u_lane0 from the top's final DEF.
# power.macro_mw is not set, because each SRAM draws 3.0 mW from its Liberty at the
# workload (2.87 mW on its clock pin), above the 2.0 mW that the drop analysis needs,
# and 3.37 mW at 1.2 GHz, above that grade's 2.25 mW; the key takes no zero.
[power]
sources.VDD = [
    ["M6", 10, 0.897], ["M6", 20, 0.897], ["M6", 30, 0.897], ["M6", 40, 0.897], ["M6", 50, 0.897], ["M6", 60, 0.897], ["M6", 70, 0.897], ["M6", 80, 0.897], ["M6", 90, 0.897], ["M6", 100, 0.897], ["M6", 110, 0.897],
    ["M6", 10, 6.297], ["M6", 20, 6.297], ["M6", 30, 6.297], ["M6", 40, 6.297], ["M6", 50, 6.297], ["M6", 60, 6.297], ["M6", 70, 6.297], ["M6", 80, 6.297], ["M6", 90, 6.297], ["M6", 100, 6.297], ["M6", 110, 6.297],
    ["M6", 10, 11.697], ["M6", 20, 11.697], ["M6", 30, 11.697], ["M6", 40, 11.697], ["M6", 50, 11.697], ["M6", 60, 11.697], ["M6", 70, 11.697], ["M6", 80, 11.697], ["M6", 90, 11.697], ["M6", 100, 11.697], ["M6", 110, 11.697],
    ["M6", 10, 17.097], ["M6", 20, 17.097], ["M6", 30, 17.097], ["M6", 40, 17.097], ["M6", 50, 17.097], ["M6", 60, 17.097], ["M6", 70, 17.097], ["M6", 80, 17.097], ["M6", 90, 17.097], ["M6", 100, 17.097], ["M6", 110, 17.097],
    ["M6", 10, 22.497], ["M6", 20, 22.497], ["M6", 30, 22.497], ["M6", 40, 22.497], ["M6", 50, 22.497], ["M6", 60, 22.497], ["M6", 70, 22.497], ["M6", 80, 22.497], ["M6", 90, 22.497], ["M6", 100, 22.497], ["M6", 110, 22.497],
    ["M6", 10, 27.897], ["M6", 20, 27.897], ["M6", 30, 27.897], ["M6", 40, 27.897], ["M6", 50, 27.897], ["M6", 60, 27.897], ["M6", 70, 27.897], ["M6", 80, 27.897], ["M6", 90, 27.897], ["M6", 100, 27.897], ["M6", 110, 27.897],
    ["M6", 10, 33.297], ["M6", 20, 33.297], ["M6", 30, 33.297], ["M6", 40, 33.297], ["M6", 50, 33.297], ["M6", 60, 33.297], ["M6", 70, 33.297], ["M6", 80, 33.297], ["M6", 90, 33.297], ["M6", 100, 33.297], ["M6", 110, 33.297],
    ["M6", 10, 38.697], ["M6", 20, 38.697], ["M6", 30, 38.697], ["M6", 40, 38.697], ["M6", 50, 38.697], ["M6", 60, 38.697], ["M6", 70, 38.697], ["M6", 80, 38.697], ["M6", 90, 38.697], ["M6", 100, 38.697], ["M6", 110, 38.697],
    ["M6", 10, 44.097], ["M6", 20, 44.097], ["M6", 30, 44.097], ["M6", 40, 44.097], ["M6", 50, 44.097], ["M6", 60, 44.097], ["M6", 70, 44.097], ["M6", 80, 44.097], ["M6", 90, 44.097], ["M6", 100, 44.097], ["M6", 110, 44.097],
    ["M6", 10, 49.497], ["M6", 20, 49.497], ["M6", 30, 49.497], ["M6", 40, 49.497], ["M6", 50, 49.497], ["M6", 60, 49.497], ["M6", 70, 49.497], ["M6", 80, 49.497], ["M6", 90, 49.497], ["M6", 100, 49.497], ["M6", 110, 49.497],
    ["M6", 10, 54.897], ["M6", 20, 54.897], ["M6", 30, 54.897], ["M6", 40, 54.897], ["M6", 50, 54.897], ["M6", 60, 54.897], ["M6", 70, 54.897], ["M6", 80, 54.897], ["M6", 90, 54.897], ["M6", 100, 54.897], ["M6", 110, 54.897],
    ["M6", 10, 60.297], ["M6", 20, 60.297], ["M6", 30, 60.297], ["M6", 40, 60.297], ["M6", 50, 60.297], ["M6", 60, 60.297], ["M6", 70, 60.297], ["M6", 80, 60.297], ["M6", 90, 60.297], ["M6", 100, 60.297], ["M6", 110, 60.297],
    ["M6", 10, 65.697], ["M6", 20, 65.697], ["M6", 30, 65.697], ["M6", 40, 65.697], ["M6", 50, 65.697], ["M6", 60, 65.697], ["M6", 70, 65.697], ["M6", 80, 65.697], ["M6", 90, 65.697], ["M6", 100, 65.697], ["M6", 110, 65.697],
    ["M6", 10, 71.097], ["M6", 20, 71.097], ["M6", 30, 71.097], ["M6", 40, 71.097], ["M6", 50, 71.097], ["M6", 60, 71.097], ["M6", 70, 71.097], ["M6", 80, 71.097], ["M6", 90, 71.097], ["M6", 100, 71.097], ["M6", 110, 71.097],
    ["M6", 10, 76.497], ["M6", 20, 76.497], ["M6", 30, 76.497], ["M6", 40, 76.497], ["M6", 50, 76.497], ["M6", 60, 76.497], ["M6", 70, 76.497], ["M6", 80, 76.497], ["M6", 90, 76.497], ["M6", 100, 76.497], ["M6", 110, 76.497],
    ["M6", 10, 81.897], ["M6", 20, 81.897], ["M6", 30, 81.897], ["M6", 40, 81.897], ["M6", 50, 81.897], ["M6", 60, 81.897], ["M6", 70, 81.897], ["M6", 80, 81.897], ["M6", 90, 81.897], ["M6", 100, 81.897], ["M6", 110, 81.897],
    ["M6", 10, 87.297], ["M6", 20, 87.297], ["M6", 30, 87.297], ["M6", 40, 87.297], ["M6", 50, 87.297], ["M6", 60, 87.297], ["M6", 70, 87.297], ["M6", 80, 87.297], ["M6", 90, 87.297], ["M6", 100, 87.297], ["M6", 110, 87.297],
    ["M6", 10, 92.697], ["M6", 20, 92.697], ["M6", 30, 92.697], ["M6", 40, 92.697], ["M6", 50, 92.697], ["M6", 60, 92.697], ["M6", 70, 92.697], ["M6", 80, 92.697], ["M6", 90, 92.697], ["M6", 100, 92.697], ["M6", 110, 92.697],
    ["M6", 10, 98.097], ["M6", 20, 98.097], ["M6", 30, 98.097], ["M6", 40, 98.097], ["M6", 50, 98.097], ["M6", 60, 98.097], ["M6", 70, 98.097], ["M6", 80, 98.097], ["M6", 90, 98.097], ["M6", 100, 98.097], ["M6", 110, 98.097],
    ["M6", 10, 103.497], ["M6", 20, 103.497], ["M6", 30, 103.497], ["M6", 40, 103.497], ["M6", 50, 103.497], ["M6", 60, 103.497], ["M6", 70, 103.497], ["M6", 80, 103.497], ["M6", 90, 103.497], ["M6", 100, 103.497], ["M6", 110, 103.497],
]
sources.VSS = [
    ["M6", 5, 0.513], ["M6", 15, 0.513], ["M6", 25, 0.513], ["M6", 35, 0.513], ["M6", 45, 0.513], ["M6", 55, 0.513], ["M6", 65, 0.513], ["M6", 75, 0.513], ["M6", 85, 0.513], ["M6", 95, 0.513], ["M6", 105, 0.513],
    ["M6", 5, 5.913], ["M6", 15, 5.913], ["M6", 25, 5.913], ["M6", 35, 5.913], ["M6", 45, 5.913], ["M6", 55, 5.913], ["M6", 65, 5.913], ["M6", 75, 5.913], ["M6", 85, 5.913], ["M6", 95, 5.913], ["M6", 105, 5.913],
    ["M6", 5, 11.313], ["M6", 15, 11.313], ["M6", 25, 11.313], ["M6", 35, 11.313], ["M6", 45, 11.313], ["M6", 55, 11.313], ["M6", 65, 11.313], ["M6", 75, 11.313], ["M6", 85, 11.313], ["M6", 95, 11.313], ["M6", 105, 11.313],
    ["M6", 5, 16.713], ["M6", 15, 16.713], ["M6", 25, 16.713], ["M6", 35, 16.713], ["M6", 45, 16.713], ["M6", 55, 16.713], ["M6", 65, 16.713], ["M6", 75, 16.713], ["M6", 85, 16.713], ["M6", 95, 16.713], ["M6", 105, 16.713],
    ["M6", 5, 22.113], ["M6", 15, 22.113], ["M6", 25, 22.113], ["M6", 35, 22.113], ["M6", 45, 22.113], ["M6", 55, 22.113], ["M6", 65, 22.113], ["M6", 75, 22.113], ["M6", 85, 22.113], ["M6", 95, 22.113], ["M6", 105, 22.113],
    ["M6", 5, 27.513], ["M6", 15, 27.513], ["M6", 25, 27.513], ["M6", 35, 27.513], ["M6", 45, 27.513], ["M6", 55, 27.513], ["M6", 65, 27.513], ["M6", 75, 27.513], ["M6", 85, 27.513], ["M6", 95, 27.513], ["M6", 105, 27.513],
    ["M6", 5, 32.913], ["M6", 15, 32.913], ["M6", 25, 32.913], ["M6", 35, 32.913], ["M6", 45, 32.913], ["M6", 55, 32.913], ["M6", 65, 32.913], ["M6", 75, 32.913], ["M6", 85, 32.913], ["M6", 95, 32.913], ["M6", 105, 32.913],
    ["M6", 5, 38.313], ["M6", 15, 38.313], ["M6", 25, 38.313], ["M6", 35, 38.313], ["M6", 45, 38.313], ["M6", 55, 38.313], ["M6", 65, 38.313], ["M6", 75, 38.313], ["M6", 85, 38.313], ["M6", 95, 38.313], ["M6", 105, 38.313],
    ["M6", 5, 43.713], ["M6", 15, 43.713], ["M6", 25, 43.713], ["M6", 35, 43.713], ["M6", 45, 43.713], ["M6", 55, 43.713], ["M6", 65, 43.713], ["M6", 75, 43.713], ["M6", 85, 43.713], ["M6", 95, 43.713], ["M6", 105, 43.713],
    ["M6", 5, 49.113], ["M6", 15, 49.113], ["M6", 25, 49.113], ["M6", 35, 49.113], ["M6", 45, 49.113], ["M6", 55, 49.113], ["M6", 65, 49.113], ["M6", 75, 49.113], ["M6", 85, 49.113], ["M6", 95, 49.113], ["M6", 105, 49.113],
    ["M6", 5, 54.513], ["M6", 15, 54.513], ["M6", 25, 54.513], ["M6", 35, 54.513], ["M6", 45, 54.513], ["M6", 55, 54.513], ["M6", 65, 54.513], ["M6", 75, 54.513], ["M6", 85, 54.513], ["M6", 95, 54.513], ["M6", 105, 54.513],
    ["M6", 5, 59.913], ["M6", 15, 59.913], ["M6", 25, 59.913], ["M6", 35, 59.913], ["M6", 45, 59.913], ["M6", 55, 59.913], ["M6", 65, 59.913], ["M6", 75, 59.913], ["M6", 85, 59.913], ["M6", 95, 59.913], ["M6", 105, 59.913],
    ["M6", 5, 65.313], ["M6", 15, 65.313], ["M6", 25, 65.313], ["M6", 35, 65.313], ["M6", 45, 65.313], ["M6", 55, 65.313], ["M6", 65, 65.313], ["M6", 75, 65.313], ["M6", 85, 65.313], ["M6", 95, 65.313], ["M6", 105, 65.313],
    ["M6", 5, 70.713], ["M6", 15, 70.713], ["M6", 25, 70.713], ["M6", 35, 70.713], ["M6", 45, 70.713], ["M6", 55, 70.713], ["M6", 65, 70.713], ["M6", 75, 70.713], ["M6", 85, 70.713], ["M6", 95, 70.713], ["M6", 105, 70.713],
    ["M6", 5, 76.113], ["M6", 15, 76.113], ["M6", 25, 76.113], ["M6", 35, 76.113], ["M6", 45, 76.113], ["M6", 55, 76.113], ["M6", 65, 76.113], ["M6", 75, 76.113], ["M6", 85, 76.113], ["M6", 95, 76.113], ["M6", 105, 76.113],
    ["M6", 5, 81.513], ["M6", 15, 81.513], ["M6", 25, 81.513], ["M6", 35, 81.513], ["M6", 45, 81.513], ["M6", 55, 81.513], ["M6", 65, 81.513], ["M6", 75, 81.513], ["M6", 85, 81.513], ["M6", 95, 81.513], ["M6", 105, 81.513],
    ["M6", 5, 86.913], ["M6", 15, 86.913], ["M6", 25, 86.913], ["M6", 35, 86.913], ["M6", 45, 86.913], ["M6", 55, 86.913], ["M6", 65, 86.913], ["M6", 75, 86.913], ["M6", 85, 86.913], ["M6", 95, 86.913], ["M6", 105, 86.913],
    ["M6", 5, 92.313], ["M6", 15, 92.313], ["M6", 25, 92.313], ["M6", 35, 92.313], ["M6", 45, 92.313], ["M6", 55, 92.313], ["M6", 65, 92.313], ["M6", 75, 92.313], ["M6", 85, 92.313], ["M6", 95, 92.313], ["M6", 105, 92.313],
    ["M6", 5, 97.713], ["M6", 15, 97.713], ["M6", 25, 97.713], ["M6", 35, 97.713], ["M6", 45, 97.713], ["M6", 55, 97.713], ["M6", 65, 97.713], ["M6", 75, 97.713], ["M6", 85, 97.713], ["M6", 95, 97.713], ["M6", 105, 97.713],
    ["M6", 5, 103.113], ["M6", 15, 103.113], ["M6", 25, 103.113], ["M6", 35, 103.113], ["M6", 45, 103.113], ["M6", 55, 103.113], ["M6", 65, 103.113], ["M6", 75, 103.113], ["M6", 85, 103.113], ["M6", 95, 103.113], ["M6", 105, 103.113],
]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout database"
