# Top level: settings of both kits

[[mode]]
name = "func"
sdc = ["constraints/mrtf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrtf_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# supply feed
# The chip's bumps stand 50 um apart on each rail, VSS half a pitch off VDD in both directions, and each is a
# 16 um pad over the M9 straps, fed at three points along every strap of its net under it. The points are
# written by flow/top/bump_sources.py from the final DEF. Each partition counts with its own run's power.
[power]
sources.VDD = [
    ["M9", 26.8, 19.667], ["M9", 26.8, 25.000], ["M9", 26.8, 30.333], ["M9", 70, 19.667], ["M9", 70, 25.000], ["M9", 70, 30.333],
    ["M9", 80.8, 19.667], ["M9", 80.8, 25.000], ["M9", 80.8, 30.333], ["M9", 124, 19.667], ["M9", 124, 25.000], ["M9", 124, 30.333],
    ["M9", 167.2, 19.667], ["M9", 167.2, 25.000], ["M9", 167.2, 30.333], ["M9", 178, 19.667], ["M9", 178, 25.000], ["M9", 178, 30.333],
    ["M9", 221.2, 19.667], ["M9", 221.2, 25.000], ["M9", 221.2, 30.333], ["M9", 232, 19.667], ["M9", 232, 25.000], ["M9", 232, 30.333],
    ["M9", 275.2, 19.667], ["M9", 275.2, 25.000], ["M9", 275.2, 30.333], ["M9", 318.4, 19.667], ["M9", 318.4, 25.000], ["M9", 318.4, 30.333],
    ["M9", 329.2, 19.667], ["M9", 329.2, 25.000], ["M9", 329.2, 30.333], ["M9", 372.4, 19.667], ["M9", 372.4, 25.000], ["M9", 372.4, 30.333],
    ["M9", 426.4, 19.667], ["M9", 426.4, 25.000], ["M9", 426.4, 30.333], ["M9", 469.6, 19.667], ["M9", 469.6, 25.000], ["M9", 469.6, 30.333],
    ["M9", 480.4, 19.667], ["M9", 480.4, 25.000], ["M9", 480.4, 30.333], ["M9", 523.6, 19.667], ["M9", 523.6, 25.000], ["M9", 523.6, 30.333],
    ["M9", 26.8, 69.667], ["M9", 26.8, 75.000], ["M9", 26.8, 80.333], ["M9", 70, 69.667], ["M9", 70, 75.000], ["M9", 70, 80.333],
    ["M9", 80.8, 69.667], ["M9", 80.8, 75.000], ["M9", 80.8, 80.333], ["M9", 124, 69.667], ["M9", 124, 75.000], ["M9", 124, 80.333],
    ["M9", 167.2, 69.667], ["M9", 167.2, 75.000], ["M9", 167.2, 80.333], ["M9", 178, 69.667], ["M9", 178, 75.000], ["M9", 178, 80.333],
    ["M9", 221.2, 69.667], ["M9", 221.2, 75.000], ["M9", 221.2, 80.333], ["M9", 232, 69.667], ["M9", 232, 75.000], ["M9", 232, 80.333],
    ["M9", 275.2, 69.667], ["M9", 275.2, 75.000], ["M9", 275.2, 80.333], ["M9", 318.4, 69.667], ["M9", 318.4, 75.000], ["M9", 318.4, 80.333],
    ["M9", 329.2, 69.667], ["M9", 329.2, 75.000], ["M9", 329.2, 80.333], ["M9", 372.4, 69.667], ["M9", 372.4, 75.000], ["M9", 372.4, 80.333],
    ["M9", 426.4, 69.667], ["M9", 426.4, 75.000], ["M9", 426.4, 80.333], ["M9", 469.6, 69.667], ["M9", 469.6, 75.000], ["M9", 469.6, 80.333],
    ["M9", 480.4, 69.667], ["M9", 480.4, 75.000], ["M9", 480.4, 80.333], ["M9", 523.6, 69.667], ["M9", 523.6, 75.000], ["M9", 523.6, 80.333],
    ["M9", 26.8, 119.667], ["M9", 26.8, 125.000], ["M9", 26.8, 130.333], ["M9", 70, 119.667], ["M9", 70, 125.000], ["M9", 70, 130.333],
    ["M9", 80.8, 119.667], ["M9", 80.8, 125.000], ["M9", 80.8, 130.333], ["M9", 124, 119.667], ["M9", 124, 125.000], ["M9", 124, 130.333],
    ["M9", 167.2, 119.667], ["M9", 167.2, 125.000], ["M9", 167.2, 130.333], ["M9", 178, 119.667], ["M9", 178, 125.000], ["M9", 178, 130.333],
    ["M9", 221.2, 119.667], ["M9", 221.2, 125.000], ["M9", 221.2, 130.333], ["M9", 232, 119.667], ["M9", 232, 125.000], ["M9", 232, 130.333],
    ["M9", 275.2, 119.667], ["M9", 275.2, 125.000], ["M9", 275.2, 130.333], ["M9", 318.4, 119.667], ["M9", 318.4, 125.000], ["M9", 318.4, 130.333],
    ["M9", 329.2, 119.667], ["M9", 329.2, 125.000], ["M9", 329.2, 130.333], ["M9", 372.4, 119.667], ["M9", 372.4, 125.000], ["M9", 372.4, 130.333],
    ["M9", 426.4, 119.667], ["M9", 426.4, 125.000], ["M9", 426.4, 130.333], ["M9", 469.6, 119.667], ["M9", 469.6, 125.000], ["M9", 469.6, 130.333],
    ["M9", 480.4, 119.667], ["M9", 480.4, 125.000], ["M9", 480.4, 130.333], ["M9", 523.6, 119.667], ["M9", 523.6, 125.000], ["M9", 523.6, 130.333],
    ["M9", 26.8, 169.667], ["M9", 26.8, 175.000], ["M9", 26.8, 180.333], ["M9", 70, 169.667], ["M9", 70, 175.000], ["M9", 70, 180.333],
    ["M9", 80.8, 169.667], ["M9", 80.8, 175.000], ["M9", 80.8, 180.333], ["M9", 124, 169.667], ["M9", 124, 175.000], ["M9", 124, 180.333],
    ["M9", 167.2, 169.667], ["M9", 167.2, 175.000], ["M9", 167.2, 180.333], ["M9", 178, 169.667], ["M9", 178, 175.000], ["M9", 178, 180.333],
    ["M9", 221.2, 169.667], ["M9", 221.2, 175.000], ["M9", 221.2, 180.333], ["M9", 232, 169.667], ["M9", 232, 175.000], ["M9", 232, 180.333],
    ["M9", 275.2, 169.667], ["M9", 275.2, 175.000], ["M9", 275.2, 180.333], ["M9", 318.4, 169.667], ["M9", 318.4, 175.000], ["M9", 318.4, 180.333],
    ["M9", 329.2, 169.667], ["M9", 329.2, 175.000], ["M9", 329.2, 180.333], ["M9", 372.4, 169.667], ["M9", 372.4, 175.000], ["M9", 372.4, 180.333],
    ["M9", 426.4, 169.667], ["M9", 426.4, 175.000], ["M9", 426.4, 180.333], ["M9", 469.6, 169.667], ["M9", 469.6, 175.000], ["M9", 469.6, 180.333],
    ["M9", 480.4, 169.667], ["M9", 480.4, 175.000], ["M9", 480.4, 180.333], ["M9", 523.6, 169.667], ["M9", 523.6, 175.000], ["M9", 523.6, 180.333],
    ["M9", 26.8, 219.667], ["M9", 26.8, 225.000], ["M9", 26.8, 230.333], ["M9", 70, 219.667], ["M9", 70, 225.000], ["M9", 70, 230.333],
    ["M9", 80.8, 219.667], ["M9", 80.8, 225.000], ["M9", 80.8, 230.333], ["M9", 124, 219.667], ["M9", 124, 225.000], ["M9", 124, 230.333],
    ["M9", 167.2, 219.667], ["M9", 167.2, 225.000], ["M9", 167.2, 230.333], ["M9", 178, 219.667], ["M9", 178, 225.000], ["M9", 178, 230.333],
    ["M9", 221.2, 219.667], ["M9", 221.2, 225.000], ["M9", 221.2, 230.333], ["M9", 232, 219.667], ["M9", 232, 225.000], ["M9", 232, 230.333],
    ["M9", 275.2, 219.667], ["M9", 275.2, 225.000], ["M9", 275.2, 230.333], ["M9", 318.4, 219.667], ["M9", 318.4, 225.000], ["M9", 318.4, 230.333],
    ["M9", 329.2, 219.667], ["M9", 329.2, 225.000], ["M9", 329.2, 230.333], ["M9", 372.4, 219.667], ["M9", 372.4, 225.000], ["M9", 372.4, 230.333],
    ["M9", 426.4, 219.667], ["M9", 426.4, 225.000], ["M9", 426.4, 230.333], ["M9", 469.6, 219.667], ["M9", 469.6, 225.000], ["M9", 469.6, 230.333],
    ["M9", 480.4, 219.667], ["M9", 480.4, 225.000], ["M9", 480.4, 230.333], ["M9", 523.6, 219.667], ["M9", 523.6, 225.000], ["M9", 523.6, 230.333],
]
sources.VSS = [
    ["M9", 45.2, 44.667], ["M9", 45.2, 50.000], ["M9", 45.2, 55.333], ["M9", 56, 44.667], ["M9", 56, 50.000], ["M9", 56, 55.333],
    ["M9", 99.2, 44.667], ["M9", 99.2, 50.000], ["M9", 99.2, 55.333], ["M9", 142.4, 44.667], ["M9", 142.4, 50.000], ["M9", 142.4, 55.333],
    ["M9", 153.2, 44.667], ["M9", 153.2, 50.000], ["M9", 153.2, 55.333], ["M9", 196.4, 44.667], ["M9", 196.4, 50.000], ["M9", 196.4, 55.333],
    ["M9", 207.2, 44.667], ["M9", 207.2, 50.000], ["M9", 207.2, 55.333], ["M9", 250.4, 44.667], ["M9", 250.4, 50.000], ["M9", 250.4, 55.333],
    ["M9", 293.6, 44.667], ["M9", 293.6, 50.000], ["M9", 293.6, 55.333], ["M9", 304.4, 44.667], ["M9", 304.4, 50.000], ["M9", 304.4, 55.333],
    ["M9", 347.6, 44.667], ["M9", 347.6, 50.000], ["M9", 347.6, 55.333], ["M9", 401.6, 44.667], ["M9", 401.6, 50.000], ["M9", 401.6, 55.333],
    ["M9", 444.8, 44.667], ["M9", 444.8, 50.000], ["M9", 444.8, 55.333], ["M9", 455.6, 44.667], ["M9", 455.6, 50.000], ["M9", 455.6, 55.333],
    ["M9", 498.8, 44.667], ["M9", 498.8, 50.000], ["M9", 498.8, 55.333], ["M9", 542, 44.667], ["M9", 542, 50.000], ["M9", 542, 55.333],
    ["M9", 552.8, 44.667], ["M9", 552.8, 50.000], ["M9", 552.8, 55.333], ["M9", 45.2, 94.667], ["M9", 45.2, 100.000], ["M9", 45.2, 105.333],
    ["M9", 56, 94.667], ["M9", 56, 100.000], ["M9", 56, 105.333], ["M9", 99.2, 94.667], ["M9", 99.2, 100.000], ["M9", 99.2, 105.333],
    ["M9", 142.4, 94.667], ["M9", 142.4, 100.000], ["M9", 142.4, 105.333], ["M9", 153.2, 94.667], ["M9", 153.2, 100.000], ["M9", 153.2, 105.333],
    ["M9", 196.4, 94.667], ["M9", 196.4, 100.000], ["M9", 196.4, 105.333], ["M9", 207.2, 94.667], ["M9", 207.2, 100.000], ["M9", 207.2, 105.333],
    ["M9", 250.4, 94.667], ["M9", 250.4, 100.000], ["M9", 250.4, 105.333], ["M9", 293.6, 94.667], ["M9", 293.6, 100.000], ["M9", 293.6, 105.333],
    ["M9", 304.4, 94.667], ["M9", 304.4, 100.000], ["M9", 304.4, 105.333], ["M9", 347.6, 94.667], ["M9", 347.6, 100.000], ["M9", 347.6, 105.333],
    ["M9", 401.6, 94.667], ["M9", 401.6, 100.000], ["M9", 401.6, 105.333], ["M9", 444.8, 94.667], ["M9", 444.8, 100.000], ["M9", 444.8, 105.333],
    ["M9", 455.6, 94.667], ["M9", 455.6, 100.000], ["M9", 455.6, 105.333], ["M9", 498.8, 94.667], ["M9", 498.8, 100.000], ["M9", 498.8, 105.333],
    ["M9", 542, 94.667], ["M9", 542, 100.000], ["M9", 542, 105.333], ["M9", 552.8, 94.667], ["M9", 552.8, 100.000], ["M9", 552.8, 105.333],
    ["M9", 45.2, 144.667], ["M9", 45.2, 150.000], ["M9", 45.2, 155.333], ["M9", 56, 144.667], ["M9", 56, 150.000], ["M9", 56, 155.333],
    ["M9", 99.2, 144.667], ["M9", 99.2, 150.000], ["M9", 99.2, 155.333], ["M9", 142.4, 144.667], ["M9", 142.4, 150.000], ["M9", 142.4, 155.333],
    ["M9", 153.2, 144.667], ["M9", 153.2, 150.000], ["M9", 153.2, 155.333], ["M9", 196.4, 144.667], ["M9", 196.4, 150.000], ["M9", 196.4, 155.333],
    ["M9", 207.2, 144.667], ["M9", 207.2, 150.000], ["M9", 207.2, 155.333], ["M9", 250.4, 144.667], ["M9", 250.4, 150.000], ["M9", 250.4, 155.333],
    ["M9", 293.6, 144.667], ["M9", 293.6, 150.000], ["M9", 293.6, 155.333], ["M9", 304.4, 144.667], ["M9", 304.4, 150.000], ["M9", 304.4, 155.333],
    ["M9", 347.6, 144.667], ["M9", 347.6, 150.000], ["M9", 347.6, 155.333], ["M9", 401.6, 144.667], ["M9", 401.6, 150.000], ["M9", 401.6, 155.333],
    ["M9", 444.8, 144.667], ["M9", 444.8, 150.000], ["M9", 444.8, 155.333], ["M9", 455.6, 144.667], ["M9", 455.6, 150.000], ["M9", 455.6, 155.333],
    ["M9", 498.8, 144.667], ["M9", 498.8, 150.000], ["M9", 498.8, 155.333], ["M9", 542, 144.667], ["M9", 542, 150.000], ["M9", 542, 155.333],
    ["M9", 552.8, 144.667], ["M9", 552.8, 150.000], ["M9", 552.8, 155.333], ["M9", 45.2, 194.667], ["M9", 45.2, 200.000], ["M9", 45.2, 205.333],
    ["M9", 56, 194.667], ["M9", 56, 200.000], ["M9", 56, 205.333], ["M9", 99.2, 194.667], ["M9", 99.2, 200.000], ["M9", 99.2, 205.333],
    ["M9", 142.4, 194.667], ["M9", 142.4, 200.000], ["M9", 142.4, 205.333], ["M9", 153.2, 194.667], ["M9", 153.2, 200.000], ["M9", 153.2, 205.333],
    ["M9", 196.4, 194.667], ["M9", 196.4, 200.000], ["M9", 196.4, 205.333], ["M9", 207.2, 194.667], ["M9", 207.2, 200.000], ["M9", 207.2, 205.333],
    ["M9", 250.4, 194.667], ["M9", 250.4, 200.000], ["M9", 250.4, 205.333], ["M9", 293.6, 194.667], ["M9", 293.6, 200.000], ["M9", 293.6, 205.333],
    ["M9", 304.4, 194.667], ["M9", 304.4, 200.000], ["M9", 304.4, 205.333], ["M9", 347.6, 194.667], ["M9", 347.6, 200.000], ["M9", 347.6, 205.333],
    ["M9", 401.6, 194.667], ["M9", 401.6, 200.000], ["M9", 401.6, 205.333], ["M9", 444.8, 194.667], ["M9", 444.8, 200.000], ["M9", 444.8, 205.333],
    ["M9", 455.6, 194.667], ["M9", 455.6, 200.000], ["M9", 455.6, 205.333], ["M9", 498.8, 194.667], ["M9", 498.8, 200.000], ["M9", 498.8, 205.333],
    ["M9", 542, 194.667], ["M9", 542, 200.000], ["M9", 542, 205.333], ["M9", 552.8, 194.667], ["M9", 552.8, 200.000], ["M9", 552.8, 205.333],
    ["M9", 45.2, 244.667], ["M9", 45.2, 250.000], ["M9", 45.2, 255.333], ["M9", 56, 244.667], ["M9", 56, 250.000], ["M9", 56, 255.333],
    ["M9", 99.2, 244.667], ["M9", 99.2, 250.000], ["M9", 99.2, 255.333], ["M9", 142.4, 244.667], ["M9", 142.4, 250.000], ["M9", 142.4, 255.333],
    ["M9", 153.2, 244.667], ["M9", 153.2, 250.000], ["M9", 153.2, 255.333], ["M9", 196.4, 244.667], ["M9", 196.4, 250.000], ["M9", 196.4, 255.333],
    ["M9", 207.2, 244.667], ["M9", 207.2, 250.000], ["M9", 207.2, 255.333], ["M9", 250.4, 244.667], ["M9", 250.4, 250.000], ["M9", 250.4, 255.333],
    ["M9", 293.6, 244.667], ["M9", 293.6, 250.000], ["M9", 293.6, 255.333], ["M9", 304.4, 244.667], ["M9", 304.4, 250.000], ["M9", 304.4, 255.333],
    ["M9", 347.6, 244.667], ["M9", 347.6, 250.000], ["M9", 347.6, 255.333], ["M9", 401.6, 244.667], ["M9", 401.6, 250.000], ["M9", 401.6, 255.333],
    ["M9", 444.8, 244.667], ["M9", 444.8, 250.000], ["M9", 444.8, 255.333], ["M9", 455.6, 244.667], ["M9", 455.6, 250.000], ["M9", 455.6, 255.333],
    ["M9", 498.8, 244.667], ["M9", 498.8, 250.000], ["M9", 498.8, 255.333], ["M9", 542, 244.667], ["M9", 542, 250.000], ["M9", 542, 255.333],
    ["M9", 552.8, 244.667], ["M9", 552.8, 250.000], ["M9", 552.8, 255.333],
]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout database"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset enters asynchronously and is synchronized by two stages"

# scan ports
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# In shift the functional ports keep their func budgets, so that their paths stay timed
[[timing.port]]
name = "lane*_col*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "lane*_sel*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "lane*_res*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "pstat*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "skip*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.420]

# In func the chain ends carry no functional data and are given a nominal 50 ps outside
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.050]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.050]
