{
  "top": "xbar",
  "files": [
    "rtl/xbar.sv",
    "rtl/xbar_axi_slave.sv",
    "rtl/xbar_clock_gen.sv",
    "rtl/xbar_config_slice.sv",
    "rtl/xbar_context_buffer.sv",
    "rtl/xbar_context_store.sv",
    "rtl/xbar_control.sv",
    "rtl/xbar_deskew_group.sv",
    "rtl/xbar_egress_switch.sv",
    "rtl/xbar_icg.sv",
    "rtl/xbar_ingress_switch.sv",
    "rtl/xbar_marker.sv",
    "rtl/xbar_middle_switch.sv",
    "rtl/xbar_output_stage.sv",
    "rtl/xbar_passthrough.sv",
    "rtl/xbar_port_delay.sv",
    "rtl/xbar_ram_256x128.sv",
    "rtl/xbar_regfile_64x64.sv",
    "rtl/xbar_registers.sv",
    "rtl/xbar_reset_sync.sv",
    "rtl/xbar_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "xclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pt_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "xrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbar_tb",
    "files": [
      "tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=deskew",
      "+test=switch_point",
      "+test=registers",
      "+test=context_access",
      "+test=status_clear",
      "+test=parity_repair",
      "+test=xrst",
      "+test=axi_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xbar_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
