include = "signoff/xbar.limits.toml"
design = "design.json"
# 54,000 cells and twelve macros: every tool gets three times its usual time
patience = 3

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
# One feed point for each bump, on the M9 strap of its rail under it. Each rail's bumps stand
# 50 um apart in x and y, the VSS columns 25 um east of the VDD columns, and the first VDD
# column on the strap nearest the west edge, where the deskew memories draw most current.
# The grid puts the strap centres at 9.2 um (VDD) and 4.2 um (VSS) modulo 10 um.
[power]
sources.VDD = [
  ["M9", 9.2, 25.0], ["M9", 59.2, 25.0], ["M9", 109.2, 25.0], ["M9", 159.2, 25.0], ["M9", 209.2, 25.0],
  ["M9", 9.2, 75.0], ["M9", 59.2, 75.0], ["M9", 109.2, 75.0], ["M9", 159.2, 75.0], ["M9", 209.2, 75.0],
  ["M9", 9.2, 125.0], ["M9", 59.2, 125.0], ["M9", 109.2, 125.0], ["M9", 159.2, 125.0], ["M9", 209.2, 125.0],
]
sources.VSS = [
  ["M9", 34.2, 25.0], ["M9", 84.2, 25.0], ["M9", 134.2, 25.0], ["M9", 184.2, 25.0], ["M9", 34.2, 75.0],
  ["M9", 84.2, 75.0], ["M9", 134.2, 75.0], ["M9", 184.2, 75.0], ["M9", 34.2, 125.0], ["M9", 84.2, 125.0],
  ["M9", 134.2, 125.0], ["M9", 184.2, 125.0],
]

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of every response is low"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is 32 bits wide and address bits 1:0 are ignored, as the interface specification states"
