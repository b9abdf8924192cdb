# Probe-lane partition: settings of both kits

# supply feed
# The partition is fed where the top's stacked vias from its M9 straps (10.8 um pitch)
# land on its M6 straps, as they lie under u_lane0. power.macro_mw is not set, because
# each SRAM draws 3.0 mW from its Liberty at the workload (2.87 mW on its clock pin),
# above the 2.0 mW that the drop analysis needs, and the key takes no zero.
[power]
sources.VDD = [
    ["M6", 5.2, 0.897], ["M6", 16, 0.897], ["M6", 26.8, 0.897], ["M6", 37.6, 0.897], ["M6", 48.4, 0.897], ["M6", 59.2, 0.897], ["M6", 70, 0.897], ["M6", 80.8, 0.897], ["M6", 91.6, 0.897], ["M6", 102.4, 0.897], ["M6", 112.792, 0.897],
    ["M6", 5.2, 6.297], ["M6", 16, 6.297], ["M6", 26.8, 6.297], ["M6", 37.6, 6.297], ["M6", 48.4, 6.297], ["M6", 59.2, 6.297], ["M6", 70, 6.297], ["M6", 80.8, 6.297], ["M6", 91.6, 6.297], ["M6", 102.4, 6.297], ["M6", 112.792, 6.297],
    ["M6", 5.2, 11.697], ["M6", 16, 11.697], ["M6", 26.8, 11.697], ["M6", 37.6, 11.697], ["M6", 48.4, 11.697], ["M6", 59.2, 11.697], ["M6", 70, 11.697], ["M6", 80.8, 11.697], ["M6", 91.6, 11.697], ["M6", 102.4, 11.697], ["M6", 112.792, 11.697],
    ["M6", 5.2, 17.097], ["M6", 16, 17.097], ["M6", 26.8, 17.097], ["M6", 37.6, 17.097], ["M6", 48.4, 17.097], ["M6", 59.2, 17.097], ["M6", 70, 17.097], ["M6", 80.8, 17.097], ["M6", 91.6, 17.097], ["M6", 102.4, 17.097], ["M6", 112.792, 17.097],
    ["M6", 5.2, 22.497], ["M6", 16, 22.497], ["M6", 26.8, 22.497], ["M6", 37.6, 22.497], ["M6", 48.4, 22.497], ["M6", 59.2, 22.497], ["M6", 70, 22.497], ["M6", 80.8, 22.497], ["M6", 91.6, 22.497], ["M6", 102.4, 22.497], ["M6", 112.792, 22.497],
    ["M6", 5.2, 27.897], ["M6", 16, 27.897], ["M6", 26.8, 27.897], ["M6", 37.6, 27.897], ["M6", 48.4, 27.897], ["M6", 59.2, 27.897], ["M6", 70, 27.897], ["M6", 80.8, 27.897], ["M6", 91.6, 27.897], ["M6", 102.4, 27.897], ["M6", 112.792, 27.897],
    ["M6", 5.2, 33.297], ["M6", 16, 33.297], ["M6", 26.8, 33.297], ["M6", 37.6, 33.297], ["M6", 48.4, 33.297], ["M6", 59.2, 33.297], ["M6", 70, 33.297], ["M6", 80.8, 33.297], ["M6", 91.6, 33.297], ["M6", 102.4, 33.297], ["M6", 112.792, 33.297],
    ["M6", 5.2, 38.697], ["M6", 16, 38.697], ["M6", 26.8, 38.697], ["M6", 37.6, 38.697], ["M6", 48.4, 38.697], ["M6", 59.2, 38.697], ["M6", 70, 38.697], ["M6", 80.8, 38.697], ["M6", 91.6, 38.697], ["M6", 102.4, 38.697], ["M6", 112.792, 38.697],
    ["M6", 5.2, 44.097], ["M6", 16, 44.097], ["M6", 26.8, 44.097], ["M6", 37.6, 44.097], ["M6", 48.4, 44.097], ["M6", 59.2, 44.097], ["M6", 70, 44.097], ["M6", 80.8, 44.097], ["M6", 91.6, 44.097], ["M6", 102.4, 44.097], ["M6", 112.792, 44.097],
    ["M6", 5.2, 49.497], ["M6", 16, 49.497], ["M6", 26.8, 49.497], ["M6", 37.6, 49.497], ["M6", 48.4, 49.497], ["M6", 59.2, 49.497], ["M6", 70, 49.497], ["M6", 80.8, 49.497], ["M6", 91.6, 49.497], ["M6", 102.4, 49.497], ["M6", 112.792, 49.497],
    ["M6", 5.2, 54.897], ["M6", 16, 54.897], ["M6", 26.8, 54.897], ["M6", 37.6, 54.897], ["M6", 48.4, 54.897], ["M6", 59.2, 54.897], ["M6", 70, 54.897], ["M6", 80.8, 54.897], ["M6", 91.6, 54.897], ["M6", 102.4, 54.897], ["M6", 112.792, 54.897],
    ["M6", 5.2, 60.297], ["M6", 16, 60.297], ["M6", 26.8, 60.297], ["M6", 37.6, 60.297], ["M6", 48.4, 60.297], ["M6", 59.2, 60.297], ["M6", 70, 60.297], ["M6", 80.8, 60.297], ["M6", 91.6, 60.297], ["M6", 102.4, 60.297], ["M6", 112.792, 60.297],
    ["M6", 5.2, 65.697], ["M6", 16, 65.697], ["M6", 26.8, 65.697], ["M6", 37.6, 65.697], ["M6", 48.4, 65.697], ["M6", 59.2, 65.697], ["M6", 70, 65.697], ["M6", 80.8, 65.697], ["M6", 91.6, 65.697], ["M6", 102.4, 65.697], ["M6", 112.792, 65.697],
    ["M6", 5.2, 71.097], ["M6", 16, 71.097], ["M6", 26.8, 71.097], ["M6", 37.6, 71.097], ["M6", 48.4, 71.097], ["M6", 59.2, 71.097], ["M6", 70, 71.097], ["M6", 80.8, 71.097], ["M6", 91.6, 71.097], ["M6", 102.4, 71.097], ["M6", 112.792, 71.097],
    ["M6", 5.2, 76.497], ["M6", 16, 76.497], ["M6", 26.8, 76.497], ["M6", 37.6, 76.497], ["M6", 48.4, 76.497], ["M6", 59.2, 76.497], ["M6", 70, 76.497], ["M6", 80.8, 76.497], ["M6", 91.6, 76.497], ["M6", 102.4, 76.497], ["M6", 112.792, 76.497],
    ["M6", 5.2, 81.897], ["M6", 16, 81.897], ["M6", 26.8, 81.897], ["M6", 37.6, 81.897], ["M6", 48.4, 81.897], ["M6", 59.2, 81.897], ["M6", 70, 81.897], ["M6", 80.8, 81.897], ["M6", 91.6, 81.897], ["M6", 102.4, 81.897], ["M6", 112.792, 81.897],
    ["M6", 5.2, 87.297], ["M6", 16, 87.297], ["M6", 26.8, 87.297], ["M6", 37.6, 87.297], ["M6", 48.4, 87.297], ["M6", 59.2, 87.297], ["M6", 70, 87.297], ["M6", 80.8, 87.297], ["M6", 91.6, 87.297], ["M6", 102.4, 87.297], ["M6", 112.792, 87.297],
    ["M6", 5.2, 92.697], ["M6", 16, 92.697], ["M6", 26.8, 92.697], ["M6", 37.6, 92.697], ["M6", 48.4, 92.697], ["M6", 59.2, 92.697], ["M6", 70, 92.697], ["M6", 80.8, 92.697], ["M6", 91.6, 92.697], ["M6", 102.4, 92.697], ["M6", 112.792, 92.697],
    ["M6", 5.2, 98.097], ["M6", 16, 98.097], ["M6", 26.8, 98.097], ["M6", 37.6, 98.097], ["M6", 48.4, 98.097], ["M6", 59.2, 98.097], ["M6", 70, 98.097], ["M6", 80.8, 98.097], ["M6", 91.6, 98.097], ["M6", 102.4, 98.097], ["M6", 112.792, 98.097],
    ["M6", 5.2, 103.497], ["M6", 16, 103.497], ["M6", 26.8, 103.497], ["M6", 37.6, 103.497], ["M6", 48.4, 103.497], ["M6", 59.2, 103.497], ["M6", 70, 103.497], ["M6", 80.8, 103.497], ["M6", 91.6, 103.497], ["M6", 102.4, 103.497], ["M6", 112.792, 103.497],
]
sources.VSS = [
    ["M6", 2, 0.513], ["M6", 12.8, 0.513], ["M6", 23.6, 0.513], ["M6", 34.4, 0.513], ["M6", 45.2, 0.513], ["M6", 56, 0.513], ["M6", 66.8, 0.513], ["M6", 77.6, 0.513], ["M6", 88.4, 0.513], ["M6", 99.2, 0.513], ["M6", 110, 0.513],
    ["M6", 2, 5.913], ["M6", 12.8, 5.913], ["M6", 23.6, 5.913], ["M6", 34.4, 5.913], ["M6", 45.2, 5.913], ["M6", 56, 5.913], ["M6", 66.8, 5.913], ["M6", 77.6, 5.913], ["M6", 88.4, 5.913], ["M6", 99.2, 5.913], ["M6", 110, 5.913],
    ["M6", 2, 11.313], ["M6", 12.8, 11.313], ["M6", 23.6, 11.313], ["M6", 34.4, 11.313], ["M6", 45.2, 11.313], ["M6", 56, 11.313], ["M6", 66.8, 11.313], ["M6", 77.6, 11.313], ["M6", 88.4, 11.313], ["M6", 99.2, 11.313], ["M6", 110, 11.313],
    ["M6", 2, 16.713], ["M6", 12.8, 16.713], ["M6", 23.6, 16.713], ["M6", 34.4, 16.713], ["M6", 45.2, 16.713], ["M6", 56, 16.713], ["M6", 66.8, 16.713], ["M6", 77.6, 16.713], ["M6", 88.4, 16.713], ["M6", 99.2, 16.713], ["M6", 110, 16.713],
    ["M6", 2, 22.113], ["M6", 12.8, 22.113], ["M6", 23.6, 22.113], ["M6", 34.4, 22.113], ["M6", 45.2, 22.113], ["M6", 56, 22.113], ["M6", 66.8, 22.113], ["M6", 77.6, 22.113], ["M6", 88.4, 22.113], ["M6", 99.2, 22.113], ["M6", 110, 22.113],
    ["M6", 2, 27.513], ["M6", 12.8, 27.513], ["M6", 23.6, 27.513], ["M6", 34.4, 27.513], ["M6", 45.2, 27.513], ["M6", 56, 27.513], ["M6", 66.8, 27.513], ["M6", 77.6, 27.513], ["M6", 88.4, 27.513], ["M6", 99.2, 27.513], ["M6", 110, 27.513],
    ["M6", 2, 32.913], ["M6", 12.8, 32.913], ["M6", 23.6, 32.913], ["M6", 34.4, 32.913], ["M6", 45.2, 32.913], ["M6", 56, 32.913], ["M6", 66.8, 32.913], ["M6", 77.6, 32.913], ["M6", 88.4, 32.913], ["M6", 99.2, 32.913], ["M6", 110, 32.913],
    ["M6", 2, 38.313], ["M6", 12.8, 38.313], ["M6", 23.6, 38.313], ["M6", 34.4, 38.313], ["M6", 45.2, 38.313], ["M6", 56, 38.313], ["M6", 66.8, 38.313], ["M6", 77.6, 38.313], ["M6", 88.4, 38.313], ["M6", 99.2, 38.313], ["M6", 110, 38.313],
    ["M6", 2, 43.713], ["M6", 12.8, 43.713], ["M6", 23.6, 43.713], ["M6", 34.4, 43.713], ["M6", 45.2, 43.713], ["M6", 56, 43.713], ["M6", 66.8, 43.713], ["M6", 77.6, 43.713], ["M6", 88.4, 43.713], ["M6", 99.2, 43.713], ["M6", 110, 43.713],
    ["M6", 2, 49.113], ["M6", 12.8, 49.113], ["M6", 23.6, 49.113], ["M6", 34.4, 49.113], ["M6", 45.2, 49.113], ["M6", 56, 49.113], ["M6", 66.8, 49.113], ["M6", 77.6, 49.113], ["M6", 88.4, 49.113], ["M6", 99.2, 49.113], ["M6", 110, 49.113],
    ["M6", 2, 54.513], ["M6", 12.8, 54.513], ["M6", 23.6, 54.513], ["M6", 34.4, 54.513], ["M6", 45.2, 54.513], ["M6", 56, 54.513], ["M6", 66.8, 54.513], ["M6", 77.6, 54.513], ["M6", 88.4, 54.513], ["M6", 99.2, 54.513], ["M6", 110, 54.513],
    ["M6", 2, 59.913], ["M6", 12.8, 59.913], ["M6", 23.6, 59.913], ["M6", 34.4, 59.913], ["M6", 45.2, 59.913], ["M6", 56, 59.913], ["M6", 66.8, 59.913], ["M6", 77.6, 59.913], ["M6", 88.4, 59.913], ["M6", 99.2, 59.913], ["M6", 110, 59.913],
    ["M6", 2, 65.313], ["M6", 12.8, 65.313], ["M6", 23.6, 65.313], ["M6", 34.4, 65.313], ["M6", 45.2, 65.313], ["M6", 56, 65.313], ["M6", 66.8, 65.313], ["M6", 77.6, 65.313], ["M6", 88.4, 65.313], ["M6", 99.2, 65.313], ["M6", 110, 65.313],
    ["M6", 2, 70.713], ["M6", 12.8, 70.713], ["M6", 23.6, 70.713], ["M6", 34.4, 70.713], ["M6", 45.2, 70.713], ["M6", 56, 70.713], ["M6", 66.8, 70.713], ["M6", 77.6, 70.713], ["M6", 88.4, 70.713], ["M6", 99.2, 70.713], ["M6", 110, 70.713],
    ["M6", 2, 76.113], ["M6", 12.8, 76.113], ["M6", 23.6, 76.113], ["M6", 34.4, 76.113], ["M6", 45.2, 76.113], ["M6", 56, 76.113], ["M6", 66.8, 76.113], ["M6", 77.6, 76.113], ["M6", 88.4, 76.113], ["M6", 99.2, 76.113], ["M6", 110, 76.113],
    ["M6", 2, 81.513], ["M6", 12.8, 81.513], ["M6", 23.6, 81.513], ["M6", 34.4, 81.513], ["M6", 45.2, 81.513], ["M6", 56, 81.513], ["M6", 66.8, 81.513], ["M6", 77.6, 81.513], ["M6", 88.4, 81.513], ["M6", 99.2, 81.513], ["M6", 110, 81.513],
    ["M6", 2, 86.913], ["M6", 12.8, 86.913], ["M6", 23.6, 86.913], ["M6", 34.4, 86.913], ["M6", 45.2, 86.913], ["M6", 56, 86.913], ["M6", 66.8, 86.913], ["M6", 77.6, 86.913], ["M6", 88.4, 86.913], ["M6", 99.2, 86.913], ["M6", 110, 86.913],
    ["M6", 2, 92.313], ["M6", 12.8, 92.313], ["M6", 23.6, 92.313], ["M6", 34.4, 92.313], ["M6", 45.2, 92.313], ["M6", 56, 92.313], ["M6", 66.8, 92.313], ["M6", 77.6, 92.313], ["M6", 88.4, 92.313], ["M6", 99.2, 92.313], ["M6", 110, 92.313],
    ["M6", 2, 97.713], ["M6", 12.8, 97.713], ["M6", 23.6, 97.713], ["M6", 34.4, 97.713], ["M6", 45.2, 97.713], ["M6", 56, 97.713], ["M6", 66.8, 97.713], ["M6", 77.6, 97.713], ["M6", 88.4, 97.713], ["M6", 99.2, 97.713], ["M6", 110, 97.713],
    ["M6", 2, 103.113], ["M6", 12.8, 103.113], ["M6", 23.6, 103.113], ["M6", 34.4, 103.113], ["M6", 45.2, 103.113], ["M6", 56, 103.113], ["M6", 66.8, 103.113], ["M6", 77.6, 103.113], ["M6", 88.4, 103.113], ["M6", 99.2, 103.113], ["M6", 110, 103.113],
]

[[mode]]
name = "func"
sdc = ["constraints/mrtf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrtf_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout database"

# port budgets of the partition: the top's plus 160 ps for its port buffer, wire, repeater and hold buffers
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "col*"
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "sel*"
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "res*"
input_ns = [0.0, 0.630]
output_ns = [0.0, 0.535]

# broadcast bus and reset, from registers in the top's channels
[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.400]

# scan ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
