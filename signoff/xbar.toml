include = "signoff/xbar.limits.toml"
design = "design.json"

[vars]
stage = "final"

[files]
synth = "build/orfs/results/asap7/xbar/base/1_2_yosys.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
# VDD bumps stand at x, y = 25 + 50i um and VSS bumps at 50 + 50i um, one feed point each on the
# M9 strap of its rail (VDD straps at 5 mod 10 um, VSS straps at 0 mod 10 um).
[power]
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0],
  ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0],
  ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 125.0, 125.0], ["M9", 175.0, 125.0],
]
sources.VSS = [
  ["M9", 50.0, 50.0], ["M9", 100.0, 50.0], ["M9", 150.0, 50.0], ["M9", 200.0, 50.0],
  ["M9", 50.0, 100.0], ["M9", 100.0, 100.0], ["M9", 150.0, 100.0], ["M9", 200.0, 100.0],
]
