# Top level: settings of every grade and kit

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# supply feed
# The chip's bumps stand 50 um apart on each rail, VSS half a pitch off VDD in both directions, and each is a
# 16 um pad over the M9 straps, fed at three points along every strap of its net under it. The points are
# written by flow/top/bump_sources.py from the final DEF. Each partition counts with its own run's power.
[power]
sources.VDD = [
    ["M9", 20, 19.667], ["M9", 20, 25.000], ["M9", 20, 30.333], ["M9", 30, 19.667], ["M9", 30, 25.000], ["M9", 30, 30.333],
    ["M9", 70, 19.667], ["M9", 70, 25.000], ["M9", 70, 30.333], ["M9", 80, 19.667], ["M9", 80, 25.000], ["M9", 80, 30.333],
    ["M9", 120, 19.667], ["M9", 120, 25.000], ["M9", 120, 30.333], ["M9", 130, 19.667], ["M9", 130, 25.000], ["M9", 130, 30.333],
    ["M9", 170, 19.667], ["M9", 170, 25.000], ["M9", 170, 30.333], ["M9", 180, 19.667], ["M9", 180, 25.000], ["M9", 180, 30.333],
    ["M9", 220, 19.667], ["M9", 220, 25.000], ["M9", 220, 30.333], ["M9", 230, 19.667], ["M9", 230, 25.000], ["M9", 230, 30.333],
    ["M9", 270, 19.667], ["M9", 270, 25.000], ["M9", 270, 30.333], ["M9", 280, 19.667], ["M9", 280, 25.000], ["M9", 280, 30.333],
    ["M9", 320, 19.667], ["M9", 320, 25.000], ["M9", 320, 30.333], ["M9", 330, 19.667], ["M9", 330, 25.000], ["M9", 330, 30.333],
    ["M9", 370, 19.667], ["M9", 370, 25.000], ["M9", 370, 30.333], ["M9", 380, 19.667], ["M9", 380, 25.000], ["M9", 380, 30.333],
    ["M9", 420, 19.667], ["M9", 420, 25.000], ["M9", 420, 30.333], ["M9", 430, 19.667], ["M9", 430, 25.000], ["M9", 430, 30.333],
    ["M9", 470, 19.667], ["M9", 470, 25.000], ["M9", 470, 30.333], ["M9", 480, 19.667], ["M9", 480, 25.000], ["M9", 480, 30.333],
    ["M9", 520, 19.667], ["M9", 520, 25.000], ["M9", 520, 30.333], ["M9", 530, 19.667], ["M9", 530, 25.000], ["M9", 530, 30.333],
    ["M9", 20, 69.667], ["M9", 20, 75.000], ["M9", 20, 80.333], ["M9", 30, 69.667], ["M9", 30, 75.000], ["M9", 30, 80.333],
    ["M9", 70, 69.667], ["M9", 70, 75.000], ["M9", 70, 80.333], ["M9", 80, 69.667], ["M9", 80, 75.000], ["M9", 80, 80.333],
    ["M9", 120, 69.667], ["M9", 120, 75.000], ["M9", 120, 80.333], ["M9", 130, 69.667], ["M9", 130, 75.000], ["M9", 130, 80.333],
    ["M9", 170, 69.667], ["M9", 170, 75.000], ["M9", 170, 80.333], ["M9", 180, 69.667], ["M9", 180, 75.000], ["M9", 180, 80.333],
    ["M9", 220, 69.667], ["M9", 220, 75.000], ["M9", 220, 80.333], ["M9", 230, 69.667], ["M9", 230, 75.000], ["M9", 230, 80.333],
    ["M9", 270, 69.667], ["M9", 270, 75.000], ["M9", 270, 80.333], ["M9", 280, 69.667], ["M9", 280, 75.000], ["M9", 280, 80.333],
    ["M9", 320, 69.667], ["M9", 320, 75.000], ["M9", 320, 80.333], ["M9", 330, 69.667], ["M9", 330, 75.000], ["M9", 330, 80.333],
    ["M9", 370, 69.667], ["M9", 370, 75.000], ["M9", 370, 80.333], ["M9", 380, 69.667], ["M9", 380, 75.000], ["M9", 380, 80.333],
    ["M9", 420, 69.667], ["M9", 420, 75.000], ["M9", 420, 80.333], ["M9", 430, 69.667], ["M9", 430, 75.000], ["M9", 430, 80.333],
    ["M9", 470, 69.667], ["M9", 470, 75.000], ["M9", 470, 80.333], ["M9", 480, 69.667], ["M9", 480, 75.000], ["M9", 480, 80.333],
    ["M9", 520, 69.667], ["M9", 520, 75.000], ["M9", 520, 80.333], ["M9", 530, 69.667], ["M9", 530, 75.000], ["M9", 530, 80.333],
    ["M9", 20, 119.667], ["M9", 20, 125.000], ["M9", 20, 130.333], ["M9", 30, 119.667], ["M9", 30, 125.000], ["M9", 30, 130.333],
    ["M9", 70, 119.667], ["M9", 70, 125.000], ["M9", 70, 130.333], ["M9", 80, 119.667], ["M9", 80, 125.000], ["M9", 80, 130.333],
    ["M9", 120, 119.667], ["M9", 120, 125.000], ["M9", 120, 130.333], ["M9", 130, 119.667], ["M9", 130, 125.000], ["M9", 130, 130.333],
    ["M9", 170, 119.667], ["M9", 170, 125.000], ["M9", 170, 130.333], ["M9", 180, 119.667], ["M9", 180, 125.000], ["M9", 180, 130.333],
    ["M9", 220, 119.667], ["M9", 220, 125.000], ["M9", 220, 130.333], ["M9", 230, 119.667], ["M9", 230, 125.000], ["M9", 230, 130.333],
    ["M9", 270, 119.667], ["M9", 270, 125.000], ["M9", 270, 130.333], ["M9", 280, 119.667], ["M9", 280, 125.000], ["M9", 280, 130.333],
    ["M9", 320, 119.667], ["M9", 320, 125.000], ["M9", 320, 130.333], ["M9", 330, 119.667], ["M9", 330, 125.000], ["M9", 330, 130.333],
    ["M9", 370, 119.667], ["M9", 370, 125.000], ["M9", 370, 130.333], ["M9", 380, 119.667], ["M9", 380, 125.000], ["M9", 380, 130.333],
    ["M9", 420, 119.667], ["M9", 420, 125.000], ["M9", 420, 130.333], ["M9", 430, 119.667], ["M9", 430, 125.000], ["M9", 430, 130.333],
    ["M9", 470, 119.667], ["M9", 470, 125.000], ["M9", 470, 130.333], ["M9", 480, 119.667], ["M9", 480, 125.000], ["M9", 480, 130.333],
    ["M9", 520, 119.667], ["M9", 520, 125.000], ["M9", 520, 130.333], ["M9", 530, 119.667], ["M9", 530, 125.000], ["M9", 530, 130.333],
    ["M9", 20, 169.667], ["M9", 20, 175.000], ["M9", 20, 180.333], ["M9", 30, 169.667], ["M9", 30, 175.000], ["M9", 30, 180.333],
    ["M9", 70, 169.667], ["M9", 70, 175.000], ["M9", 70, 180.333], ["M9", 80, 169.667], ["M9", 80, 175.000], ["M9", 80, 180.333],
    ["M9", 120, 169.667], ["M9", 120, 175.000], ["M9", 120, 180.333], ["M9", 130, 169.667], ["M9", 130, 175.000], ["M9", 130, 180.333],
    ["M9", 170, 169.667], ["M9", 170, 175.000], ["M9", 170, 180.333], ["M9", 180, 169.667], ["M9", 180, 175.000], ["M9", 180, 180.333],
    ["M9", 220, 169.667], ["M9", 220, 175.000], ["M9", 220, 180.333], ["M9", 230, 169.667], ["M9", 230, 175.000], ["M9", 230, 180.333],
    ["M9", 270, 169.667], ["M9", 270, 175.000], ["M9", 270, 180.333], ["M9", 280, 169.667], ["M9", 280, 175.000], ["M9", 280, 180.333],
    ["M9", 320, 169.667], ["M9", 320, 175.000], ["M9", 320, 180.333], ["M9", 330, 169.667], ["M9", 330, 175.000], ["M9", 330, 180.333],
    ["M9", 370, 169.667], ["M9", 370, 175.000], ["M9", 370, 180.333], ["M9", 380, 169.667], ["M9", 380, 175.000], ["M9", 380, 180.333],
    ["M9", 420, 169.667], ["M9", 420, 175.000], ["M9", 420, 180.333], ["M9", 430, 169.667], ["M9", 430, 175.000], ["M9", 430, 180.333],
    ["M9", 470, 169.667], ["M9", 470, 175.000], ["M9", 470, 180.333], ["M9", 480, 169.667], ["M9", 480, 175.000], ["M9", 480, 180.333],
    ["M9", 520, 169.667], ["M9", 520, 175.000], ["M9", 520, 180.333], ["M9", 530, 169.667], ["M9", 530, 175.000], ["M9", 530, 180.333],
    ["M9", 20, 219.667], ["M9", 20, 225.000], ["M9", 20, 230.333], ["M9", 30, 219.667], ["M9", 30, 225.000], ["M9", 30, 230.333],
    ["M9", 70, 219.667], ["M9", 70, 225.000], ["M9", 70, 230.333], ["M9", 80, 219.667], ["M9", 80, 225.000], ["M9", 80, 230.333],
    ["M9", 120, 219.667], ["M9", 120, 225.000], ["M9", 120, 230.333], ["M9", 130, 219.667], ["M9", 130, 225.000], ["M9", 130, 230.333],
    ["M9", 170, 219.667], ["M9", 170, 225.000], ["M9", 170, 230.333], ["M9", 180, 219.667], ["M9", 180, 225.000], ["M9", 180, 230.333],
    ["M9", 220, 219.667], ["M9", 220, 225.000], ["M9", 220, 230.333], ["M9", 230, 219.667], ["M9", 230, 225.000], ["M9", 230, 230.333],
    ["M9", 270, 219.667], ["M9", 270, 225.000], ["M9", 270, 230.333], ["M9", 280, 219.667], ["M9", 280, 225.000], ["M9", 280, 230.333],
    ["M9", 320, 219.667], ["M9", 320, 225.000], ["M9", 320, 230.333], ["M9", 330, 219.667], ["M9", 330, 225.000], ["M9", 330, 230.333],
    ["M9", 370, 219.667], ["M9", 370, 225.000], ["M9", 370, 230.333], ["M9", 380, 219.667], ["M9", 380, 225.000], ["M9", 380, 230.333],
    ["M9", 420, 219.667], ["M9", 420, 225.000], ["M9", 420, 230.333], ["M9", 430, 219.667], ["M9", 430, 225.000], ["M9", 430, 230.333],
    ["M9", 470, 219.667], ["M9", 470, 225.000], ["M9", 470, 230.333], ["M9", 480, 219.667], ["M9", 480, 225.000], ["M9", 480, 230.333],
    ["M9", 520, 219.667], ["M9", 520, 225.000], ["M9", 520, 230.333], ["M9", 530, 219.667], ["M9", 530, 225.000], ["M9", 530, 230.333],
]
sources.VSS = [
    ["M9", 45, 44.667], ["M9", 45, 50.000], ["M9", 45, 55.333], ["M9", 55, 44.667], ["M9", 55, 50.000], ["M9", 55, 55.333],
    ["M9", 95, 44.667], ["M9", 95, 50.000], ["M9", 95, 55.333], ["M9", 105, 44.667], ["M9", 105, 50.000], ["M9", 105, 55.333],
    ["M9", 145, 44.667], ["M9", 145, 50.000], ["M9", 145, 55.333], ["M9", 155, 44.667], ["M9", 155, 50.000], ["M9", 155, 55.333],
    ["M9", 195, 44.667], ["M9", 195, 50.000], ["M9", 195, 55.333], ["M9", 205, 44.667], ["M9", 205, 50.000], ["M9", 205, 55.333],
    ["M9", 245, 44.667], ["M9", 245, 50.000], ["M9", 245, 55.333], ["M9", 255, 44.667], ["M9", 255, 50.000], ["M9", 255, 55.333],
    ["M9", 295, 44.667], ["M9", 295, 50.000], ["M9", 295, 55.333], ["M9", 305, 44.667], ["M9", 305, 50.000], ["M9", 305, 55.333],
    ["M9", 345, 44.667], ["M9", 345, 50.000], ["M9", 345, 55.333], ["M9", 355, 44.667], ["M9", 355, 50.000], ["M9", 355, 55.333],
    ["M9", 395, 44.667], ["M9", 395, 50.000], ["M9", 395, 55.333], ["M9", 405, 44.667], ["M9", 405, 50.000], ["M9", 405, 55.333],
    ["M9", 445, 44.667], ["M9", 445, 50.000], ["M9", 445, 55.333], ["M9", 455, 44.667], ["M9", 455, 50.000], ["M9", 455, 55.333],
    ["M9", 495, 44.667], ["M9", 495, 50.000], ["M9", 495, 55.333], ["M9", 505, 44.667], ["M9", 505, 50.000], ["M9", 505, 55.333],
    ["M9", 545, 44.667], ["M9", 545, 50.000], ["M9", 545, 55.333], ["M9", 555, 44.667], ["M9", 555, 50.000], ["M9", 555, 55.333],
    ["M9", 45, 94.667], ["M9", 45, 100.000], ["M9", 45, 105.333], ["M9", 55, 94.667], ["M9", 55, 100.000], ["M9", 55, 105.333],
    ["M9", 95, 94.667], ["M9", 95, 100.000], ["M9", 95, 105.333], ["M9", 105, 94.667], ["M9", 105, 100.000], ["M9", 105, 105.333],
    ["M9", 145, 94.667], ["M9", 145, 100.000], ["M9", 145, 105.333], ["M9", 155, 94.667], ["M9", 155, 100.000], ["M9", 155, 105.333],
    ["M9", 195, 94.667], ["M9", 195, 100.000], ["M9", 195, 105.333], ["M9", 205, 94.667], ["M9", 205, 100.000], ["M9", 205, 105.333],
    ["M9", 245, 94.667], ["M9", 245, 100.000], ["M9", 245, 105.333], ["M9", 255, 94.667], ["M9", 255, 100.000], ["M9", 255, 105.333],
    ["M9", 295, 94.667], ["M9", 295, 100.000], ["M9", 295, 105.333], ["M9", 305, 94.667], ["M9", 305, 100.000], ["M9", 305, 105.333],
    ["M9", 345, 94.667], ["M9", 345, 100.000], ["M9", 345, 105.333], ["M9", 355, 94.667], ["M9", 355, 100.000], ["M9", 355, 105.333],
    ["M9", 395, 94.667], ["M9", 395, 100.000], ["M9", 395, 105.333], ["M9", 405, 94.667], ["M9", 405, 100.000], ["M9", 405, 105.333],
    ["M9", 445, 94.667], ["M9", 445, 100.000], ["M9", 445, 105.333], ["M9", 455, 94.667], ["M9", 455, 100.000], ["M9", 455, 105.333],
    ["M9", 495, 94.667], ["M9", 495, 100.000], ["M9", 495, 105.333], ["M9", 505, 94.667], ["M9", 505, 100.000], ["M9", 505, 105.333],
    ["M9", 545, 94.667], ["M9", 545, 100.000], ["M9", 545, 105.333], ["M9", 555, 94.667], ["M9", 555, 100.000], ["M9", 555, 105.333],
    ["M9", 45, 144.667], ["M9", 45, 150.000], ["M9", 45, 155.333], ["M9", 55, 144.667], ["M9", 55, 150.000], ["M9", 55, 155.333],
    ["M9", 95, 144.667], ["M9", 95, 150.000], ["M9", 95, 155.333], ["M9", 105, 144.667], ["M9", 105, 150.000], ["M9", 105, 155.333],
    ["M9", 145, 144.667], ["M9", 145, 150.000], ["M9", 145, 155.333], ["M9", 155, 144.667], ["M9", 155, 150.000], ["M9", 155, 155.333],
    ["M9", 195, 144.667], ["M9", 195, 150.000], ["M9", 195, 155.333], ["M9", 205, 144.667], ["M9", 205, 150.000], ["M9", 205, 155.333],
    ["M9", 245, 144.667], ["M9", 245, 150.000], ["M9", 245, 155.333], ["M9", 255, 144.667], ["M9", 255, 150.000], ["M9", 255, 155.333],
    ["M9", 295, 144.667], ["M9", 295, 150.000], ["M9", 295, 155.333], ["M9", 305, 144.667], ["M9", 305, 150.000], ["M9", 305, 155.333],
    ["M9", 345, 144.667], ["M9", 345, 150.000], ["M9", 345, 155.333], ["M9", 355, 144.667], ["M9", 355, 150.000], ["M9", 355, 155.333],
    ["M9", 395, 144.667], ["M9", 395, 150.000], ["M9", 395, 155.333], ["M9", 405, 144.667], ["M9", 405, 150.000], ["M9", 405, 155.333],
    ["M9", 445, 144.667], ["M9", 445, 150.000], ["M9", 445, 155.333], ["M9", 455, 144.667], ["M9", 455, 150.000], ["M9", 455, 155.333],
    ["M9", 495, 144.667], ["M9", 495, 150.000], ["M9", 495, 155.333], ["M9", 505, 144.667], ["M9", 505, 150.000], ["M9", 505, 155.333],
    ["M9", 545, 144.667], ["M9", 545, 150.000], ["M9", 545, 155.333], ["M9", 555, 144.667], ["M9", 555, 150.000], ["M9", 555, 155.333],
    ["M9", 45, 194.667], ["M9", 45, 200.000], ["M9", 45, 205.333], ["M9", 55, 194.667], ["M9", 55, 200.000], ["M9", 55, 205.333],
    ["M9", 95, 194.667], ["M9", 95, 200.000], ["M9", 95, 205.333], ["M9", 105, 194.667], ["M9", 105, 200.000], ["M9", 105, 205.333],
    ["M9", 145, 194.667], ["M9", 145, 200.000], ["M9", 145, 205.333], ["M9", 155, 194.667], ["M9", 155, 200.000], ["M9", 155, 205.333],
    ["M9", 195, 194.667], ["M9", 195, 200.000], ["M9", 195, 205.333], ["M9", 205, 194.667], ["M9", 205, 200.000], ["M9", 205, 205.333],
    ["M9", 245, 194.667], ["M9", 245, 200.000], ["M9", 245, 205.333], ["M9", 255, 194.667], ["M9", 255, 200.000], ["M9", 255, 205.333],
    ["M9", 295, 194.667], ["M9", 295, 200.000], ["M9", 295, 205.333], ["M9", 305, 194.667], ["M9", 305, 200.000], ["M9", 305, 205.333],
    ["M9", 345, 194.667], ["M9", 345, 200.000], ["M9", 345, 205.333], ["M9", 355, 194.667], ["M9", 355, 200.000], ["M9", 355, 205.333],
    ["M9", 395, 194.667], ["M9", 395, 200.000], ["M9", 395, 205.333], ["M9", 405, 194.667], ["M9", 405, 200.000], ["M9", 405, 205.333],
    ["M9", 445, 194.667], ["M9", 445, 200.000], ["M9", 445, 205.333], ["M9", 455, 194.667], ["M9", 455, 200.000], ["M9", 455, 205.333],
    ["M9", 495, 194.667], ["M9", 495, 200.000], ["M9", 495, 205.333], ["M9", 505, 194.667], ["M9", 505, 200.000], ["M9", 505, 205.333],
    ["M9", 545, 194.667], ["M9", 545, 200.000], ["M9", 545, 205.333], ["M9", 555, 194.667], ["M9", 555, 200.000], ["M9", 555, 205.333],
    ["M9", 45, 244.667], ["M9", 45, 250.000], ["M9", 45, 255.333], ["M9", 55, 244.667], ["M9", 55, 250.000], ["M9", 55, 255.333],
    ["M9", 95, 244.667], ["M9", 95, 250.000], ["M9", 95, 255.333], ["M9", 105, 244.667], ["M9", 105, 250.000], ["M9", 105, 255.333],
    ["M9", 145, 244.667], ["M9", 145, 250.000], ["M9", 145, 255.333], ["M9", 155, 244.667], ["M9", 155, 250.000], ["M9", 155, 255.333],
    ["M9", 195, 244.667], ["M9", 195, 250.000], ["M9", 195, 255.333], ["M9", 205, 244.667], ["M9", 205, 250.000], ["M9", 205, 255.333],
    ["M9", 245, 244.667], ["M9", 245, 250.000], ["M9", 245, 255.333], ["M9", 255, 244.667], ["M9", 255, 250.000], ["M9", 255, 255.333],
    ["M9", 295, 244.667], ["M9", 295, 250.000], ["M9", 295, 255.333], ["M9", 305, 244.667], ["M9", 305, 250.000], ["M9", 305, 255.333],
    ["M9", 345, 244.667], ["M9", 345, 250.000], ["M9", 345, 255.333], ["M9", 355, 244.667], ["M9", 355, 250.000], ["M9", 355, 255.333],
    ["M9", 395, 244.667], ["M9", 395, 250.000], ["M9", 395, 255.333], ["M9", 405, 244.667], ["M9", 405, 250.000], ["M9", 405, 255.333],
    ["M9", 445, 244.667], ["M9", 445, 250.000], ["M9", 445, 255.333], ["M9", 455, 244.667], ["M9", 455, 250.000], ["M9", 455, 255.333],
    ["M9", 495, 244.667], ["M9", 495, 250.000], ["M9", 495, 255.333], ["M9", 505, 244.667], ["M9", 505, 250.000], ["M9", 505, 255.333],
    ["M9", 545, 244.667], ["M9", 545, 250.000], ["M9", 545, 255.333], ["M9", 555, 244.667], ["M9", 555, 250.000], ["M9", 555, 255.333],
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
