{
  "top": "landfall_mpl",
  "files": [
    "rtl/lf_tables_pkg.sv",
    "rtl/lf_sync.sv",
    "rtl/lf_reset_sync.sv",
    "rtl/lf_isolate.sv",
    "rtl/lf_adc_input.sv",
    "rtl/lf_rotation_table.sv",
    "rtl/lf_downconverter.sv",
    "rtl/lf_channel_filter.sv",
    "rtl/lf_history.sv",
    "rtl/lf_ble_multiplier.sv",
    "rtl/lf_ble_discriminator.sv",
    "rtl/lf_ble_correlator.sv",
    "rtl/lf_ble_header.sv",
    "rtl/lf_ble_branch.sv",
    "rtl/lf_zigbee_correlator.sv",
    "rtl/lf_zigbee_accumulator.sv",
    "rtl/lf_zigbee_despreader.sv",
    "rtl/lf_zigbee_branch.sv",
    "rtl/lf_arbiter.sv",
    "rtl/lf_output_stream.sv",
    "rtl/lf_regfile.sv",
    "rtl/lf_cfg_port.sv",
    "rtl/kit/ihp/lf_clock_gate.sv",
    "rtl/landfall_mpl.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.5556,
      "target_ns": 5.5556
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "landfall_tb",
    "files": [
      "tb/landfall_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=idle",
      "+test=one_listener +case=one_listener",
      "+test=frames +case=ble_ch37,ble_ch38,ble_ch39,ble_ch10,ble_edges",
      "+test=frames +case=zb_offsets,zigbee_edges,zigbee_sfd,zigbee_no_sfd,zigbee_collision",
      "+test=replay +case=replay_zb,replay_ble,replay_held,replay_limit",
      "+test=hold_ble +case=hold_aa,hold_ble,disable_ble,disable_zigbee,disable_catch_up",
      "+test=registers",
      "+test=resets +case=replay_ble",
      "+test=frames +case=frame_writes,stream_writes",
      "+test=replay +case=replay_twice,replay_twice_early,replay_late,replay_skip,replay_offset,replay_relock",
      "+test=frames +case=stream_commit,frame_ends"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/listener.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ihp/config.mk",
    "sdc": [
      "constraints/ihp/landfall_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Accurate Rotations Based on Coefficient Scaling",
      "Comparative Analysis of Alternatives of Rotators in Single Path Delay Feedback FFT architecture"
    ]
  }
}
