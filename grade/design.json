{
  "top": "xbar",
  "files": [
    "build/eco2/rtl/xbar.sv",
    "build/eco2/rtl/xbar_axi_slave.sv",
    "build/eco2/rtl/xbar_clock_gen.sv",
    "build/eco2/rtl/xbar_config_slice.sv",
    "build/eco2/rtl/xbar_context_buffer.sv",
    "build/eco2/rtl/xbar_context_store.sv",
    "build/eco2/rtl/xbar_control.sv",
    "build/eco2/rtl/xbar_deskew_group.sv",
    "build/eco2/rtl/xbar_egress_switch.sv",
    "build/eco2/rtl/xbar_icg.sv",
    "build/eco2/rtl/xbar_ingress_switch.sv",
    "build/eco2/rtl/xbar_marker.sv",
    "build/eco2/rtl/xbar_middle_switch.sv",
    "build/eco2/rtl/xbar_output_stage.sv",
    "build/eco2/rtl/xbar_passthrough.sv",
    "build/eco2/rtl/xbar_port_delay.sv",
    "build/eco2/rtl/xbar_ram_256x128.sv",
    "build/eco2/rtl/xbar_regfile_64x64.sv",
    "build/eco2/rtl/xbar_registers.sv",
    "build/eco2/rtl/xbar_reset_sync.sv",
    "build/eco2/rtl/xbar_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "xclk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/xbar_1100/tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=eco1 +pt_period_ns=1.111",
      "+test=deskew +cases=eco1 +pt_period_ns=1.111",
      "+test=switch_point +cases=eco2 +pt_period_ns=1.111",
      "+test=registers +cases=eco1 +pt_period_ns=1.111",
      "+test=context_access +cases=eco1 +pt_period_ns=1.111",
      "+test=status_clear +cases=eco1 +pt_period_ns=1.111",
      "+test=parity_repair +cases=eco1 +pt_period_ns=1.111",
      "+test=xrst +cases=eco2 +pt_period_ns=1.111",
      "+test=axi_reset +cases=eco1 +pt_period_ns=1.111",
      "+test=swap_count +cases=eco1 +pt_period_ns=1.111",
      "+test=swap_saturation +cases=eco1 +pt_period_ns=1.111",
      "+test=swap_reset +cases=eco1 +pt_period_ns=1.111"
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
      "constraints/xbar_1100/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
