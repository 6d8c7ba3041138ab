[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 80
multiclock on
timeout 900

[engines]
prove: abc pdr
cover: smtbmc

[script]
read_slang --top axi_slave_miter --timescale 1ns/1ps ICGx1_ASAP7_75t_L.sv xbar_reset_sync.sv xbar_clock_gen.sv xbar_icg.sv xbar_registers.sv xbar_axi_slave.sv xbar_axi_slave_mutant.sv axi_slave_miter.sv
prep -top axi_slave_miter

[files]
tb/four_state/ICGx1_ASAP7_75t_L.sv
tests/formal/axi_slave_miter.sv
--pycode-begin--
import os
rtl = os.environ.get("FORMAL_RTL", "rtl")
for name in ("xbar_reset_sync.sv", "xbar_clock_gen.sv", "xbar_icg.sv", "xbar_registers.sv", "xbar_axi_slave.sv"):
    output(f"{rtl}/{name}")
output(os.environ["FORMAL_MUTANT"])
--pycode-end--
