include = "signoff/xbar_1100.limits.toml"
design = "grade/design.json"
# 54,000 cells and twelve macros: every tool gets three times its usual time
patience = 3

[vars]
stage = "final"

# the grade's own synthesis and layout, from ECO 2's RTL inside release 1.2's outline
[files]
synth = "build/xbar_1100/orfs/results/asap7/xbar/base/1_2_yosys.v"
odb = "build/xbar_1100/flow/$stage.odb"
gds = "build/xbar_1100/flow/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_1100/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_1100/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flops become scan flops after synthesis and the chains are stitched in placement"

[[crossing]]
scheme = "reset"
from = ["xrst_n", "axi_aresetn"]
reason = "outside resets, asserted at once and released through the reset synchronizers of each domain"

# bump sites
# The bump plan of flow/bump_plan.tcl: a 25 um grid of 16 um pads, VDD and VSS alternating along
# rows and columns. Each pad feeds its rail along the M9 straps under it.
[power]
# feed points written by scripts/feed_points.py from flow/bump_plan.tcl and the grid of
# build/flow/pdn.odb (the grade has the same grid): 27 VDD and 27 VSS bumps over the die
sources.VDD = [
  ["M9", 18.75, 6.9], ["M9", 18.75, 8.5], ["M9", 18.75, 10.1], ["M9", 18.75, 11.7],
  ["M9", 18.75, 13.3], ["M9", 18.75, 14.9], ["M9", 18.75, 16.5], ["M9", 18.75, 18.1],
  ["M9", 18.75, 19.7], ["M9", 12.5, 6.9], ["M9", 12.5, 8.5], ["M9", 12.5, 10.1],
  ["M9", 12.5, 11.7], ["M9", 12.5, 13.3], ["M9", 12.5, 14.9], ["M9", 12.5, 16.5],
  ["M9", 12.5, 18.1], ["M9", 12.5, 19.7], ["M9", 6.25, 6.9], ["M9", 6.25, 8.5],
  ["M9", 6.25, 10.1], ["M9", 6.25, 11.7], ["M9", 6.25, 13.3], ["M9", 6.25, 14.9],
  ["M9", 6.25, 16.5], ["M9", 6.25, 18.1], ["M9", 6.25, 19.7], ["M9", 18.75, 55.3],
  ["M9", 18.75, 56.9], ["M9", 18.75, 58.5], ["M9", 18.75, 60.1], ["M9", 18.75, 61.7],
  ["M9", 18.75, 63.3], ["M9", 18.75, 64.9], ["M9", 18.75, 66.5], ["M9", 18.75, 68.1],
  ["M9", 18.75, 69.7], ["M9", 12.5, 55.3], ["M9", 12.5, 56.9], ["M9", 12.5, 58.5],
  ["M9", 12.5, 60.1], ["M9", 12.5, 61.7], ["M9", 12.5, 63.3], ["M9", 12.5, 64.9],
  ["M9", 12.5, 66.5], ["M9", 12.5, 68.1], ["M9", 12.5, 69.7], ["M9", 6.25, 55.3],
  ["M9", 6.25, 56.9], ["M9", 6.25, 58.5], ["M9", 6.25, 60.1], ["M9", 6.25, 61.7],
  ["M9", 6.25, 63.3], ["M9", 6.25, 64.9], ["M9", 6.25, 66.5], ["M9", 6.25, 68.1],
  ["M9", 6.25, 69.7], ["M9", 18.75, 105.3], ["M9", 18.75, 106.9], ["M9", 18.75, 108.5],
  ["M9", 18.75, 110.1], ["M9", 18.75, 111.7], ["M9", 18.75, 113.3], ["M9", 18.75, 114.9],
  ["M9", 18.75, 116.5], ["M9", 18.75, 118.1], ["M9", 18.75, 119.7], ["M9", 12.5, 105.3],
  ["M9", 12.5, 106.9], ["M9", 12.5, 108.5], ["M9", 12.5, 110.1], ["M9", 12.5, 111.7],
  ["M9", 12.5, 113.3], ["M9", 12.5, 114.9], ["M9", 12.5, 116.5], ["M9", 12.5, 118.1],
  ["M9", 12.5, 119.7], ["M9", 6.25, 105.3], ["M9", 6.25, 106.9], ["M9", 6.25, 108.5],
  ["M9", 6.25, 110.1], ["M9", 6.25, 111.7], ["M9", 6.25, 113.3], ["M9", 6.25, 114.9],
  ["M9", 6.25, 116.5], ["M9", 6.25, 118.1], ["M9", 6.25, 119.7], ["M9", 43.75, 30.3],
  ["M9", 43.75, 31.9], ["M9", 43.75, 33.5], ["M9", 43.75, 35.1], ["M9", 43.75, 36.7],
  ["M9", 43.75, 38.3], ["M9", 43.75, 39.9], ["M9", 43.75, 41.5], ["M9", 43.75, 43.1],
  ["M9", 43.75, 44.7], ["M9", 37.5, 30.3], ["M9", 37.5, 31.9], ["M9", 37.5, 33.5],
  ["M9", 37.5, 35.1], ["M9", 37.5, 36.7], ["M9", 37.5, 38.3], ["M9", 37.5, 39.9],
  ["M9", 37.5, 41.5], ["M9", 37.5, 43.1], ["M9", 37.5, 44.7], ["M9", 31.25, 30.3],
  ["M9", 31.25, 31.9], ["M9", 31.25, 33.5], ["M9", 31.25, 35.1], ["M9", 31.25, 36.7],
  ["M9", 31.25, 38.3], ["M9", 31.25, 39.9], ["M9", 31.25, 41.5], ["M9", 31.25, 43.1],
  ["M9", 31.25, 44.7], ["M9", 43.75, 80.3], ["M9", 43.75, 81.9], ["M9", 43.75, 83.5],
  ["M9", 43.75, 85.1], ["M9", 43.75, 86.7], ["M9", 43.75, 88.3], ["M9", 43.75, 89.9],
  ["M9", 43.75, 91.5], ["M9", 43.75, 93.1], ["M9", 43.75, 94.7], ["M9", 37.5, 80.3],
  ["M9", 37.5, 81.9], ["M9", 37.5, 83.5], ["M9", 37.5, 85.1], ["M9", 37.5, 86.7],
  ["M9", 37.5, 88.3], ["M9", 37.5, 89.9], ["M9", 37.5, 91.5], ["M9", 37.5, 93.1],
  ["M9", 37.5, 94.7], ["M9", 31.25, 80.3], ["M9", 31.25, 81.9], ["M9", 31.25, 83.5],
  ["M9", 31.25, 85.1], ["M9", 31.25, 86.7], ["M9", 31.25, 88.3], ["M9", 31.25, 89.9],
  ["M9", 31.25, 91.5], ["M9", 31.25, 93.1], ["M9", 31.25, 94.7], ["M9", 43.75, 130.3],
  ["M9", 37.5, 130.3], ["M9", 31.25, 130.3], ["M9", 68.75, 6.9], ["M9", 68.75, 8.5],
  ["M9", 68.75, 10.1], ["M9", 68.75, 11.7], ["M9", 68.75, 13.3], ["M9", 68.75, 14.9],
  ["M9", 68.75, 16.5], ["M9", 68.75, 18.1], ["M9", 68.75, 19.7], ["M9", 62.5, 6.9],
  ["M9", 62.5, 8.5], ["M9", 62.5, 10.1], ["M9", 62.5, 11.7], ["M9", 62.5, 13.3],
  ["M9", 62.5, 14.9], ["M9", 62.5, 16.5], ["M9", 62.5, 18.1], ["M9", 62.5, 19.7],
  ["M9", 56.25, 6.9], ["M9", 56.25, 8.5], ["M9", 56.25, 10.1], ["M9", 56.25, 11.7],
  ["M9", 56.25, 13.3], ["M9", 56.25, 14.9], ["M9", 56.25, 16.5], ["M9", 56.25, 18.1],
  ["M9", 56.25, 19.7], ["M9", 68.75, 55.3], ["M9", 68.75, 56.9], ["M9", 68.75, 58.5],
  ["M9", 68.75, 60.1], ["M9", 68.75, 61.7], ["M9", 68.75, 63.3], ["M9", 68.75, 64.9],
  ["M9", 68.75, 66.5], ["M9", 68.75, 68.1], ["M9", 68.75, 69.7], ["M9", 62.5, 55.3],
  ["M9", 62.5, 56.9], ["M9", 62.5, 58.5], ["M9", 62.5, 60.1], ["M9", 62.5, 61.7],
  ["M9", 62.5, 63.3], ["M9", 62.5, 64.9], ["M9", 62.5, 66.5], ["M9", 62.5, 68.1],
  ["M9", 62.5, 69.7], ["M9", 56.25, 55.3], ["M9", 56.25, 56.9], ["M9", 56.25, 58.5],
  ["M9", 56.25, 60.1], ["M9", 56.25, 61.7], ["M9", 56.25, 63.3], ["M9", 56.25, 64.9],
  ["M9", 56.25, 66.5], ["M9", 56.25, 68.1], ["M9", 56.25, 69.7], ["M9", 68.75, 105.3],
  ["M9", 68.75, 106.9], ["M9", 68.75, 108.5], ["M9", 68.75, 110.1], ["M9", 68.75, 111.7],
  ["M9", 68.75, 113.3], ["M9", 68.75, 114.9], ["M9", 68.75, 116.5], ["M9", 68.75, 118.1],
  ["M9", 68.75, 119.7], ["M9", 62.5, 105.3], ["M9", 62.5, 106.9], ["M9", 62.5, 108.5],
  ["M9", 62.5, 110.1], ["M9", 62.5, 111.7], ["M9", 62.5, 113.3], ["M9", 62.5, 114.9],
  ["M9", 62.5, 116.5], ["M9", 62.5, 118.1], ["M9", 62.5, 119.7], ["M9", 56.25, 105.3],
  ["M9", 56.25, 106.9], ["M9", 56.25, 108.5], ["M9", 56.25, 110.1], ["M9", 56.25, 111.7],
  ["M9", 56.25, 113.3], ["M9", 56.25, 114.9], ["M9", 56.25, 116.5], ["M9", 56.25, 118.1],
  ["M9", 56.25, 119.7], ["M9", 93.75, 30.3], ["M9", 93.75, 31.9], ["M9", 93.75, 33.5],
  ["M9", 93.75, 35.1], ["M9", 93.75, 36.7], ["M9", 93.75, 38.3], ["M9", 93.75, 39.9],
  ["M9", 93.75, 41.5], ["M9", 93.75, 43.1], ["M9", 93.75, 44.7], ["M9", 87.5, 30.3],
  ["M9", 87.5, 31.9], ["M9", 87.5, 33.5], ["M9", 87.5, 35.1], ["M9", 87.5, 36.7],
  ["M9", 87.5, 38.3], ["M9", 87.5, 39.9], ["M9", 87.5, 41.5], ["M9", 87.5, 43.1],
  ["M9", 87.5, 44.7], ["M9", 81.25, 30.3], ["M9", 81.25, 31.9], ["M9", 81.25, 33.5],
  ["M9", 81.25, 35.1], ["M9", 81.25, 36.7], ["M9", 81.25, 38.3], ["M9", 81.25, 39.9],
  ["M9", 81.25, 41.5], ["M9", 81.25, 43.1], ["M9", 81.25, 44.7], ["M9", 93.75, 80.3],
  ["M9", 93.75, 81.9], ["M9", 93.75, 83.5], ["M9", 93.75, 85.1], ["M9", 93.75, 86.7],
  ["M9", 93.75, 88.3], ["M9", 93.75, 89.9], ["M9", 93.75, 91.5], ["M9", 93.75, 93.1],
  ["M9", 93.75, 94.7], ["M9", 87.5, 80.3], ["M9", 87.5, 81.9], ["M9", 87.5, 83.5],
  ["M9", 87.5, 85.1], ["M9", 87.5, 86.7], ["M9", 87.5, 88.3], ["M9", 87.5, 89.9],
  ["M9", 87.5, 91.5], ["M9", 87.5, 93.1], ["M9", 87.5, 94.7], ["M9", 81.25, 80.3],
  ["M9", 81.25, 81.9], ["M9", 81.25, 83.5], ["M9", 81.25, 85.1], ["M9", 81.25, 86.7],
  ["M9", 81.25, 88.3], ["M9", 81.25, 89.9], ["M9", 81.25, 91.5], ["M9", 81.25, 93.1],
  ["M9", 81.25, 94.7], ["M9", 93.75, 130.3], ["M9", 87.5, 130.3], ["M9", 81.25, 130.3],
  ["M9", 118.75, 6.9], ["M9", 118.75, 8.5], ["M9", 118.75, 10.1], ["M9", 118.75, 11.7],
  ["M9", 118.75, 13.3], ["M9", 118.75, 14.9], ["M9", 118.75, 16.5], ["M9", 118.75, 18.1],
  ["M9", 118.75, 19.7], ["M9", 112.5, 6.9], ["M9", 112.5, 8.5], ["M9", 112.5, 10.1],
  ["M9", 112.5, 11.7], ["M9", 112.5, 13.3], ["M9", 112.5, 14.9], ["M9", 112.5, 16.5],
  ["M9", 112.5, 18.1], ["M9", 112.5, 19.7], ["M9", 106.25, 6.9], ["M9", 106.25, 8.5],
  ["M9", 106.25, 10.1], ["M9", 106.25, 11.7], ["M9", 106.25, 13.3], ["M9", 106.25, 14.9],
  ["M9", 106.25, 16.5], ["M9", 106.25, 18.1], ["M9", 106.25, 19.7], ["M9", 118.75, 55.3],
  ["M9", 118.75, 56.9], ["M9", 118.75, 58.5], ["M9", 118.75, 60.1], ["M9", 118.75, 61.7],
  ["M9", 118.75, 63.3], ["M9", 118.75, 64.9], ["M9", 118.75, 66.5], ["M9", 118.75, 68.1],
  ["M9", 118.75, 69.7], ["M9", 112.5, 55.3], ["M9", 112.5, 56.9], ["M9", 112.5, 58.5],
  ["M9", 112.5, 60.1], ["M9", 112.5, 61.7], ["M9", 112.5, 63.3], ["M9", 112.5, 64.9],
  ["M9", 112.5, 66.5], ["M9", 112.5, 68.1], ["M9", 112.5, 69.7], ["M9", 106.25, 55.3],
  ["M9", 106.25, 56.9], ["M9", 106.25, 58.5], ["M9", 106.25, 60.1], ["M9", 106.25, 61.7],
  ["M9", 106.25, 63.3], ["M9", 106.25, 64.9], ["M9", 106.25, 66.5], ["M9", 106.25, 68.1],
  ["M9", 106.25, 69.7], ["M9", 118.75, 105.3], ["M9", 118.75, 106.9], ["M9", 118.75, 108.5],
  ["M9", 118.75, 110.1], ["M9", 118.75, 111.7], ["M9", 118.75, 113.3], ["M9", 118.75, 114.9],
  ["M9", 118.75, 116.5], ["M9", 118.75, 118.1], ["M9", 118.75, 119.7], ["M9", 112.5, 105.3],
  ["M9", 112.5, 106.9], ["M9", 112.5, 108.5], ["M9", 112.5, 110.1], ["M9", 112.5, 111.7],
  ["M9", 112.5, 113.3], ["M9", 112.5, 114.9], ["M9", 112.5, 116.5], ["M9", 112.5, 118.1],
  ["M9", 112.5, 119.7], ["M9", 106.25, 105.3], ["M9", 106.25, 106.9], ["M9", 106.25, 108.5],
  ["M9", 106.25, 110.1], ["M9", 106.25, 111.7], ["M9", 106.25, 113.3], ["M9", 106.25, 114.9],
  ["M9", 106.25, 116.5], ["M9", 106.25, 118.1], ["M9", 106.25, 119.7], ["M9", 143.75, 30.3],
  ["M9", 143.75, 31.9], ["M9", 143.75, 33.5], ["M9", 143.75, 35.1], ["M9", 143.75, 36.7],
  ["M9", 143.75, 38.3], ["M9", 143.75, 39.9], ["M9", 143.75, 41.5], ["M9", 143.75, 43.1],
  ["M9", 143.75, 44.7], ["M9", 137.5, 30.3], ["M9", 137.5, 31.9], ["M9", 137.5, 33.5],
  ["M9", 137.5, 35.1], ["M9", 137.5, 36.7], ["M9", 137.5, 38.3], ["M9", 137.5, 39.9],
  ["M9", 137.5, 41.5], ["M9", 137.5, 43.1], ["M9", 137.5, 44.7], ["M9", 131.25, 30.3],
  ["M9", 131.25, 31.9], ["M9", 131.25, 33.5], ["M9", 131.25, 35.1], ["M9", 131.25, 36.7],
  ["M9", 131.25, 38.3], ["M9", 131.25, 39.9], ["M9", 131.25, 41.5], ["M9", 131.25, 43.1],
  ["M9", 131.25, 44.7], ["M9", 143.75, 80.3], ["M9", 143.75, 81.9], ["M9", 143.75, 83.5],
  ["M9", 143.75, 85.1], ["M9", 143.75, 86.7], ["M9", 143.75, 88.3], ["M9", 143.75, 89.9],
  ["M9", 143.75, 91.5], ["M9", 143.75, 93.1], ["M9", 143.75, 94.7], ["M9", 137.5, 80.3],
  ["M9", 137.5, 81.9], ["M9", 137.5, 83.5], ["M9", 137.5, 85.1], ["M9", 137.5, 86.7],
  ["M9", 137.5, 88.3], ["M9", 137.5, 89.9], ["M9", 137.5, 91.5], ["M9", 137.5, 93.1],
  ["M9", 137.5, 94.7], ["M9", 131.25, 80.3], ["M9", 131.25, 81.9], ["M9", 131.25, 83.5],
  ["M9", 131.25, 85.1], ["M9", 131.25, 86.7], ["M9", 131.25, 88.3], ["M9", 131.25, 89.9],
  ["M9", 131.25, 91.5], ["M9", 131.25, 93.1], ["M9", 131.25, 94.7], ["M9", 143.75, 130.3],
  ["M9", 137.5, 130.3], ["M9", 131.25, 130.3], ["M9", 168.75, 6.9], ["M9", 168.75, 8.5],
  ["M9", 168.75, 10.1], ["M9", 168.75, 11.7], ["M9", 168.75, 13.3], ["M9", 168.75, 14.9],
  ["M9", 168.75, 16.5], ["M9", 168.75, 18.1], ["M9", 168.75, 19.7], ["M9", 162.5, 6.9],
  ["M9", 162.5, 8.5], ["M9", 162.5, 10.1], ["M9", 162.5, 11.7], ["M9", 162.5, 13.3],
  ["M9", 162.5, 14.9], ["M9", 162.5, 16.5], ["M9", 162.5, 18.1], ["M9", 162.5, 19.7],
  ["M9", 156.25, 6.9], ["M9", 156.25, 8.5], ["M9", 156.25, 10.1], ["M9", 156.25, 11.7],
  ["M9", 156.25, 13.3], ["M9", 156.25, 14.9], ["M9", 156.25, 16.5], ["M9", 156.25, 18.1],
  ["M9", 156.25, 19.7], ["M9", 168.75, 55.3], ["M9", 168.75, 56.9], ["M9", 168.75, 58.5],
  ["M9", 168.75, 60.1], ["M9", 168.75, 61.7], ["M9", 168.75, 63.3], ["M9", 168.75, 64.9],
  ["M9", 168.75, 66.5], ["M9", 168.75, 68.1], ["M9", 168.75, 69.7], ["M9", 162.5, 55.3],
  ["M9", 162.5, 56.9], ["M9", 162.5, 58.5], ["M9", 162.5, 60.1], ["M9", 162.5, 61.7],
  ["M9", 162.5, 63.3], ["M9", 162.5, 64.9], ["M9", 162.5, 66.5], ["M9", 162.5, 68.1],
  ["M9", 162.5, 69.7], ["M9", 156.25, 55.3], ["M9", 156.25, 56.9], ["M9", 156.25, 58.5],
  ["M9", 156.25, 60.1], ["M9", 156.25, 61.7], ["M9", 156.25, 63.3], ["M9", 156.25, 64.9],
  ["M9", 156.25, 66.5], ["M9", 156.25, 68.1], ["M9", 156.25, 69.7], ["M9", 168.75, 105.3],
  ["M9", 168.75, 106.9], ["M9", 168.75, 108.5], ["M9", 168.75, 110.1], ["M9", 168.75, 111.7],
  ["M9", 168.75, 113.3], ["M9", 168.75, 114.9], ["M9", 168.75, 116.5], ["M9", 168.75, 118.1],
  ["M9", 168.75, 119.7], ["M9", 162.5, 105.3], ["M9", 162.5, 106.9], ["M9", 162.5, 108.5],
  ["M9", 162.5, 110.1], ["M9", 162.5, 111.7], ["M9", 162.5, 113.3], ["M9", 162.5, 114.9],
  ["M9", 162.5, 116.5], ["M9", 162.5, 118.1], ["M9", 162.5, 119.7], ["M9", 156.25, 105.3],
  ["M9", 156.25, 106.9], ["M9", 156.25, 108.5], ["M9", 156.25, 110.1], ["M9", 156.25, 111.7],
  ["M9", 156.25, 113.3], ["M9", 156.25, 114.9], ["M9", 156.25, 116.5], ["M9", 156.25, 118.1],
  ["M9", 156.25, 119.7], ["M9", 193.75, 30.3], ["M9", 193.75, 31.9], ["M9", 193.75, 33.5],
  ["M9", 193.75, 35.1], ["M9", 193.75, 36.7], ["M9", 193.75, 38.3], ["M9", 193.75, 39.9],
  ["M9", 193.75, 41.5], ["M9", 193.75, 43.1], ["M9", 193.75, 44.7], ["M9", 187.5, 30.3],
  ["M9", 187.5, 31.9], ["M9", 187.5, 33.5], ["M9", 187.5, 35.1], ["M9", 187.5, 36.7],
  ["M9", 187.5, 38.3], ["M9", 187.5, 39.9], ["M9", 187.5, 41.5], ["M9", 187.5, 43.1],
  ["M9", 187.5, 44.7], ["M9", 181.25, 30.3], ["M9", 181.25, 31.9], ["M9", 181.25, 33.5],
  ["M9", 181.25, 35.1], ["M9", 181.25, 36.7], ["M9", 181.25, 38.3], ["M9", 181.25, 39.9],
  ["M9", 181.25, 41.5], ["M9", 181.25, 43.1], ["M9", 181.25, 44.7], ["M9", 193.75, 80.3],
  ["M9", 193.75, 81.9], ["M9", 193.75, 83.5], ["M9", 193.75, 85.1], ["M9", 193.75, 86.7],
  ["M9", 193.75, 88.3], ["M9", 193.75, 89.9], ["M9", 193.75, 91.5], ["M9", 193.75, 93.1],
  ["M9", 193.75, 94.7], ["M9", 187.5, 80.3], ["M9", 187.5, 81.9], ["M9", 187.5, 83.5],
  ["M9", 187.5, 85.1], ["M9", 187.5, 86.7], ["M9", 187.5, 88.3], ["M9", 187.5, 89.9],
  ["M9", 187.5, 91.5], ["M9", 187.5, 93.1], ["M9", 187.5, 94.7], ["M9", 181.25, 80.3],
  ["M9", 181.25, 81.9], ["M9", 181.25, 83.5], ["M9", 181.25, 85.1], ["M9", 181.25, 86.7],
  ["M9", 181.25, 88.3], ["M9", 181.25, 89.9], ["M9", 181.25, 91.5], ["M9", 181.25, 93.1],
  ["M9", 181.25, 94.7], ["M9", 193.75, 130.3], ["M9", 187.5, 130.3], ["M9", 181.25, 130.3],
  ["M9", 212.5, 6.9], ["M9", 212.5, 8.5], ["M9", 212.5, 10.1], ["M9", 212.5, 11.7],
  ["M9", 212.5, 13.3], ["M9", 212.5, 14.9], ["M9", 212.5, 16.5], ["M9", 212.5, 18.1],
  ["M9", 212.5, 19.7], ["M9", 206.25, 6.9], ["M9", 206.25, 8.5], ["M9", 206.25, 10.1],
  ["M9", 206.25, 11.7], ["M9", 206.25, 13.3], ["M9", 206.25, 14.9], ["M9", 206.25, 16.5],
  ["M9", 206.25, 18.1], ["M9", 206.25, 19.7], ["M9", 212.5, 55.3], ["M9", 212.5, 56.9],
  ["M9", 212.5, 58.5], ["M9", 212.5, 60.1], ["M9", 212.5, 61.7], ["M9", 212.5, 63.3],
  ["M9", 212.5, 64.9], ["M9", 212.5, 66.5], ["M9", 212.5, 68.1], ["M9", 212.5, 69.7],
  ["M9", 206.25, 55.3], ["M9", 206.25, 56.9], ["M9", 206.25, 58.5], ["M9", 206.25, 60.1],
  ["M9", 206.25, 61.7], ["M9", 206.25, 63.3], ["M9", 206.25, 64.9], ["M9", 206.25, 66.5],
  ["M9", 206.25, 68.1], ["M9", 206.25, 69.7], ["M9", 212.5, 105.3], ["M9", 212.5, 106.9],
  ["M9", 212.5, 108.5], ["M9", 212.5, 110.1], ["M9", 212.5, 111.7], ["M9", 212.5, 113.3],
  ["M9", 212.5, 114.9], ["M9", 212.5, 116.5], ["M9", 212.5, 118.1], ["M9", 212.5, 119.7],
  ["M9", 206.25, 105.3], ["M9", 206.25, 106.9], ["M9", 206.25, 108.5], ["M9", 206.25, 110.1],
  ["M9", 206.25, 111.7], ["M9", 206.25, 113.3], ["M9", 206.25, 114.9], ["M9", 206.25, 116.5],
  ["M9", 206.25, 118.1], ["M9", 206.25, 119.7],
]
sources.VSS = [
  ["M9", 15.625, 30.3], ["M9", 15.625, 31.9], ["M9", 15.625, 33.5], ["M9", 15.625, 35.1],
  ["M9", 15.625, 36.7], ["M9", 15.625, 38.3], ["M9", 15.625, 39.9], ["M9", 15.625, 41.5],
  ["M9", 15.625, 43.1], ["M9", 15.625, 44.7], ["M9", 9.375, 30.3], ["M9", 9.375, 31.9],
  ["M9", 9.375, 33.5], ["M9", 9.375, 35.1], ["M9", 9.375, 36.7], ["M9", 9.375, 38.3],
  ["M9", 9.375, 39.9], ["M9", 9.375, 41.5], ["M9", 9.375, 43.1], ["M9", 9.375, 44.7],
  ["M9", 15.625, 80.3], ["M9", 15.625, 81.9], ["M9", 15.625, 83.5], ["M9", 15.625, 85.1],
  ["M9", 15.625, 86.7], ["M9", 15.625, 88.3], ["M9", 15.625, 89.9], ["M9", 15.625, 91.5],
  ["M9", 15.625, 93.1], ["M9", 15.625, 94.7], ["M9", 9.375, 80.3], ["M9", 9.375, 81.9],
  ["M9", 9.375, 83.5], ["M9", 9.375, 85.1], ["M9", 9.375, 86.7], ["M9", 9.375, 88.3],
  ["M9", 9.375, 89.9], ["M9", 9.375, 91.5], ["M9", 9.375, 93.1], ["M9", 9.375, 94.7],
  ["M9", 15.625, 130.3], ["M9", 15.625, 131.9], ["M9", 15.625, 133.5], ["M9", 9.375, 130.3],
  ["M9", 9.375, 131.9], ["M9", 9.375, 133.5], ["M9", 40.625, 5.3], ["M9", 40.625, 6.9],
  ["M9", 40.625, 8.5], ["M9", 40.625, 10.1], ["M9", 40.625, 11.7], ["M9", 40.625, 13.3],
  ["M9", 40.625, 14.9], ["M9", 40.625, 16.5], ["M9", 40.625, 18.1], ["M9", 40.625, 19.7],
  ["M9", 34.375, 5.3], ["M9", 34.375, 6.9], ["M9", 34.375, 8.5], ["M9", 34.375, 10.1],
  ["M9", 34.375, 11.7], ["M9", 34.375, 13.3], ["M9", 34.375, 14.9], ["M9", 34.375, 16.5],
  ["M9", 34.375, 18.1], ["M9", 34.375, 19.7], ["M9", 40.625, 55.3], ["M9", 40.625, 56.9],
  ["M9", 40.625, 58.5], ["M9", 40.625, 60.1], ["M9", 40.625, 61.7], ["M9", 40.625, 63.3],
  ["M9", 40.625, 64.9], ["M9", 40.625, 66.5], ["M9", 40.625, 68.1], ["M9", 40.625, 69.7],
  ["M9", 34.375, 55.3], ["M9", 34.375, 56.9], ["M9", 34.375, 58.5], ["M9", 34.375, 60.1],
  ["M9", 34.375, 61.7], ["M9", 34.375, 63.3], ["M9", 34.375, 64.9], ["M9", 34.375, 66.5],
  ["M9", 34.375, 68.1], ["M9", 34.375, 69.7], ["M9", 40.625, 105.3], ["M9", 40.625, 106.9],
  ["M9", 40.625, 108.5], ["M9", 40.625, 110.1], ["M9", 40.625, 111.7], ["M9", 40.625, 113.3],
  ["M9", 40.625, 114.9], ["M9", 40.625, 116.5], ["M9", 40.625, 118.1], ["M9", 40.625, 119.7],
  ["M9", 34.375, 105.3], ["M9", 34.375, 106.9], ["M9", 34.375, 108.5], ["M9", 34.375, 110.1],
  ["M9", 34.375, 111.7], ["M9", 34.375, 113.3], ["M9", 34.375, 114.9], ["M9", 34.375, 116.5],
  ["M9", 34.375, 118.1], ["M9", 34.375, 119.7], ["M9", 65.625, 30.3], ["M9", 65.625, 31.9],
  ["M9", 65.625, 33.5], ["M9", 65.625, 35.1], ["M9", 65.625, 36.7], ["M9", 65.625, 38.3],
  ["M9", 65.625, 39.9], ["M9", 65.625, 41.5], ["M9", 65.625, 43.1], ["M9", 65.625, 44.7],
  ["M9", 59.375, 30.3], ["M9", 59.375, 31.9], ["M9", 59.375, 33.5], ["M9", 59.375, 35.1],
  ["M9", 59.375, 36.7], ["M9", 59.375, 38.3], ["M9", 59.375, 39.9], ["M9", 59.375, 41.5],
  ["M9", 59.375, 43.1], ["M9", 59.375, 44.7], ["M9", 65.625, 80.3], ["M9", 65.625, 81.9],
  ["M9", 65.625, 83.5], ["M9", 65.625, 85.1], ["M9", 65.625, 86.7], ["M9", 65.625, 88.3],
  ["M9", 65.625, 89.9], ["M9", 65.625, 91.5], ["M9", 65.625, 93.1], ["M9", 65.625, 94.7],
  ["M9", 59.375, 80.3], ["M9", 59.375, 81.9], ["M9", 59.375, 83.5], ["M9", 59.375, 85.1],
  ["M9", 59.375, 86.7], ["M9", 59.375, 88.3], ["M9", 59.375, 89.9], ["M9", 59.375, 91.5],
  ["M9", 59.375, 93.1], ["M9", 59.375, 94.7], ["M9", 65.625, 130.3], ["M9", 65.625, 131.9],
  ["M9", 65.625, 133.5], ["M9", 59.375, 130.3], ["M9", 59.375, 131.9], ["M9", 59.375, 133.5],
  ["M9", 90.625, 5.3], ["M9", 90.625, 6.9], ["M9", 90.625, 8.5], ["M9", 90.625, 10.1],
  ["M9", 90.625, 11.7], ["M9", 90.625, 13.3], ["M9", 90.625, 14.9], ["M9", 90.625, 16.5],
  ["M9", 90.625, 18.1], ["M9", 90.625, 19.7], ["M9", 84.375, 5.3], ["M9", 84.375, 6.9],
  ["M9", 84.375, 8.5], ["M9", 84.375, 10.1], ["M9", 84.375, 11.7], ["M9", 84.375, 13.3],
  ["M9", 84.375, 14.9], ["M9", 84.375, 16.5], ["M9", 84.375, 18.1], ["M9", 84.375, 19.7],
  ["M9", 90.625, 55.3], ["M9", 90.625, 56.9], ["M9", 90.625, 58.5], ["M9", 90.625, 60.1],
  ["M9", 90.625, 61.7], ["M9", 90.625, 63.3], ["M9", 90.625, 64.9], ["M9", 90.625, 66.5],
  ["M9", 90.625, 68.1], ["M9", 90.625, 69.7], ["M9", 84.375, 55.3], ["M9", 84.375, 56.9],
  ["M9", 84.375, 58.5], ["M9", 84.375, 60.1], ["M9", 84.375, 61.7], ["M9", 84.375, 63.3],
  ["M9", 84.375, 64.9], ["M9", 84.375, 66.5], ["M9", 84.375, 68.1], ["M9", 84.375, 69.7],
  ["M9", 90.625, 105.3], ["M9", 90.625, 106.9], ["M9", 90.625, 108.5], ["M9", 90.625, 110.1],
  ["M9", 90.625, 111.7], ["M9", 90.625, 113.3], ["M9", 90.625, 114.9], ["M9", 90.625, 116.5],
  ["M9", 90.625, 118.1], ["M9", 90.625, 119.7], ["M9", 84.375, 105.3], ["M9", 84.375, 106.9],
  ["M9", 84.375, 108.5], ["M9", 84.375, 110.1], ["M9", 84.375, 111.7], ["M9", 84.375, 113.3],
  ["M9", 84.375, 114.9], ["M9", 84.375, 116.5], ["M9", 84.375, 118.1], ["M9", 84.375, 119.7],
  ["M9", 115.625, 30.3], ["M9", 115.625, 31.9], ["M9", 115.625, 33.5], ["M9", 115.625, 35.1],
  ["M9", 115.625, 36.7], ["M9", 115.625, 38.3], ["M9", 115.625, 39.9], ["M9", 115.625, 41.5],
  ["M9", 115.625, 43.1], ["M9", 115.625, 44.7], ["M9", 109.375, 30.3], ["M9", 109.375, 31.9],
  ["M9", 109.375, 33.5], ["M9", 109.375, 35.1], ["M9", 109.375, 36.7], ["M9", 109.375, 38.3],
  ["M9", 109.375, 39.9], ["M9", 109.375, 41.5], ["M9", 109.375, 43.1], ["M9", 109.375, 44.7],
  ["M9", 115.625, 80.3], ["M9", 115.625, 81.9], ["M9", 115.625, 83.5], ["M9", 115.625, 85.1],
  ["M9", 115.625, 86.7], ["M9", 115.625, 88.3], ["M9", 115.625, 89.9], ["M9", 115.625, 91.5],
  ["M9", 115.625, 93.1], ["M9", 115.625, 94.7], ["M9", 109.375, 80.3], ["M9", 109.375, 81.9],
  ["M9", 109.375, 83.5], ["M9", 109.375, 85.1], ["M9", 109.375, 86.7], ["M9", 109.375, 88.3],
  ["M9", 109.375, 89.9], ["M9", 109.375, 91.5], ["M9", 109.375, 93.1], ["M9", 109.375, 94.7],
  ["M9", 115.625, 130.3], ["M9", 115.625, 131.9], ["M9", 115.625, 133.5], ["M9", 109.375, 130.3],
  ["M9", 109.375, 131.9], ["M9", 109.375, 133.5], ["M9", 140.625, 5.3], ["M9", 140.625, 6.9],
  ["M9", 140.625, 8.5], ["M9", 140.625, 10.1], ["M9", 140.625, 11.7], ["M9", 140.625, 13.3],
  ["M9", 140.625, 14.9], ["M9", 140.625, 16.5], ["M9", 140.625, 18.1], ["M9", 140.625, 19.7],
  ["M9", 134.375, 5.3], ["M9", 134.375, 6.9], ["M9", 134.375, 8.5], ["M9", 134.375, 10.1],
  ["M9", 134.375, 11.7], ["M9", 134.375, 13.3], ["M9", 134.375, 14.9], ["M9", 134.375, 16.5],
  ["M9", 134.375, 18.1], ["M9", 134.375, 19.7], ["M9", 140.625, 55.3], ["M9", 140.625, 56.9],
  ["M9", 140.625, 58.5], ["M9", 140.625, 60.1], ["M9", 140.625, 61.7], ["M9", 140.625, 63.3],
  ["M9", 140.625, 64.9], ["M9", 140.625, 66.5], ["M9", 140.625, 68.1], ["M9", 140.625, 69.7],
  ["M9", 134.375, 55.3], ["M9", 134.375, 56.9], ["M9", 134.375, 58.5], ["M9", 134.375, 60.1],
  ["M9", 134.375, 61.7], ["M9", 134.375, 63.3], ["M9", 134.375, 64.9], ["M9", 134.375, 66.5],
  ["M9", 134.375, 68.1], ["M9", 134.375, 69.7], ["M9", 140.625, 105.3], ["M9", 140.625, 106.9],
  ["M9", 140.625, 108.5], ["M9", 140.625, 110.1], ["M9", 140.625, 111.7], ["M9", 140.625, 113.3],
  ["M9", 140.625, 114.9], ["M9", 140.625, 116.5], ["M9", 140.625, 118.1], ["M9", 140.625, 119.7],
  ["M9", 134.375, 105.3], ["M9", 134.375, 106.9], ["M9", 134.375, 108.5], ["M9", 134.375, 110.1],
  ["M9", 134.375, 111.7], ["M9", 134.375, 113.3], ["M9", 134.375, 114.9], ["M9", 134.375, 116.5],
  ["M9", 134.375, 118.1], ["M9", 134.375, 119.7], ["M9", 165.625, 30.3], ["M9", 165.625, 31.9],
  ["M9", 165.625, 33.5], ["M9", 165.625, 35.1], ["M9", 165.625, 36.7], ["M9", 165.625, 38.3],
  ["M9", 165.625, 39.9], ["M9", 165.625, 41.5], ["M9", 165.625, 43.1], ["M9", 165.625, 44.7],
  ["M9", 159.375, 30.3], ["M9", 159.375, 31.9], ["M9", 159.375, 33.5], ["M9", 159.375, 35.1],
  ["M9", 159.375, 36.7], ["M9", 159.375, 38.3], ["M9", 159.375, 39.9], ["M9", 159.375, 41.5],
  ["M9", 159.375, 43.1], ["M9", 159.375, 44.7], ["M9", 165.625, 80.3], ["M9", 165.625, 81.9],
  ["M9", 165.625, 83.5], ["M9", 165.625, 85.1], ["M9", 165.625, 86.7], ["M9", 165.625, 88.3],
  ["M9", 165.625, 89.9], ["M9", 165.625, 91.5], ["M9", 165.625, 93.1], ["M9", 165.625, 94.7],
  ["M9", 159.375, 80.3], ["M9", 159.375, 81.9], ["M9", 159.375, 83.5], ["M9", 159.375, 85.1],
  ["M9", 159.375, 86.7], ["M9", 159.375, 88.3], ["M9", 159.375, 89.9], ["M9", 159.375, 91.5],
  ["M9", 159.375, 93.1], ["M9", 159.375, 94.7], ["M9", 165.625, 130.3], ["M9", 165.625, 131.9],
  ["M9", 165.625, 133.5], ["M9", 159.375, 130.3], ["M9", 159.375, 131.9], ["M9", 159.375, 133.5],
  ["M9", 190.625, 5.3], ["M9", 190.625, 6.9], ["M9", 190.625, 8.5], ["M9", 190.625, 10.1],
  ["M9", 190.625, 11.7], ["M9", 190.625, 13.3], ["M9", 190.625, 14.9], ["M9", 190.625, 16.5],
  ["M9", 190.625, 18.1], ["M9", 190.625, 19.7], ["M9", 184.375, 5.3], ["M9", 184.375, 6.9],
  ["M9", 184.375, 8.5], ["M9", 184.375, 10.1], ["M9", 184.375, 11.7], ["M9", 184.375, 13.3],
  ["M9", 184.375, 14.9], ["M9", 184.375, 16.5], ["M9", 184.375, 18.1], ["M9", 184.375, 19.7],
  ["M9", 190.625, 55.3], ["M9", 190.625, 56.9], ["M9", 190.625, 58.5], ["M9", 190.625, 60.1],
  ["M9", 190.625, 61.7], ["M9", 190.625, 63.3], ["M9", 190.625, 64.9], ["M9", 190.625, 66.5],
  ["M9", 190.625, 68.1], ["M9", 190.625, 69.7], ["M9", 184.375, 55.3], ["M9", 184.375, 56.9],
  ["M9", 184.375, 58.5], ["M9", 184.375, 60.1], ["M9", 184.375, 61.7], ["M9", 184.375, 63.3],
  ["M9", 184.375, 64.9], ["M9", 184.375, 66.5], ["M9", 184.375, 68.1], ["M9", 184.375, 69.7],
  ["M9", 190.625, 105.3], ["M9", 190.625, 106.9], ["M9", 190.625, 108.5], ["M9", 190.625, 110.1],
  ["M9", 190.625, 111.7], ["M9", 190.625, 113.3], ["M9", 190.625, 114.9], ["M9", 190.625, 116.5],
  ["M9", 190.625, 118.1], ["M9", 190.625, 119.7], ["M9", 184.375, 105.3], ["M9", 184.375, 106.9],
  ["M9", 184.375, 108.5], ["M9", 184.375, 110.1], ["M9", 184.375, 111.7], ["M9", 184.375, 113.3],
  ["M9", 184.375, 114.9], ["M9", 184.375, 116.5], ["M9", 184.375, 118.1], ["M9", 184.375, 119.7],
  ["M9", 209.375, 30.3], ["M9", 209.375, 31.9], ["M9", 209.375, 33.5], ["M9", 209.375, 35.1],
  ["M9", 209.375, 36.7], ["M9", 209.375, 38.3], ["M9", 209.375, 39.9], ["M9", 209.375, 41.5],
  ["M9", 209.375, 43.1], ["M9", 209.375, 44.7], ["M9", 209.375, 80.3], ["M9", 209.375, 81.9],
  ["M9", 209.375, 83.5], ["M9", 209.375, 85.1], ["M9", 209.375, 86.7], ["M9", 209.375, 88.3],
  ["M9", 209.375, 89.9], ["M9", 209.375, 91.5], ["M9", 209.375, 93.1], ["M9", 209.375, 94.7],
  ["M9", 209.375, 130.3], ["M9", 209.375, 131.9], ["M9", 209.375, 133.5],
]

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of every response is low"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is 32 bits wide and address bits 1:0 are ignored, as the interface specification states"

# release 1.2's outline, so that the abstract, pins and bump plan stay those of the released block
[[goal]]
figure = "die_width_um"
min = 216.431
max = 216.433

[[goal]]
figure = "die_height_um"
min = 136.079
max = 136.081
