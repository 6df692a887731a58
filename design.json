{
  "top": "host_layer",
  "files": [
    "rtl/clock_gate.v",
    "rtl/command_decode.v",
    "rtl/fence_tracker.v",
    "rtl/host_layer.v",
    "rtl/link_crc.v",
    "rtl/media_request.v",
    "rtl/media_response.v",
    "rtl/read_buffer.v",
    "rtl/read_return.v",
    "rtl/read_tags.v",
    "rtl/register_file.v",
    "rtl/register_port.v",
    "rtl/reset_sync.v",
    "rtl/secded_decode.v",
    "rtl/secded_encode.v",
    "rtl/send_control.v",
    "rtl/sram_2p_128x64.v",
    "rtl/sram_sp_128x64.v",
    "rtl/sync_cell.v",
    "rtl/write_buffer.v",
    "rtl/write_receive.v",
    "rtl/write_table.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "host_layer_tb",
    "files": [
      "tb/host_layer_tb_pkg.sv",
      "tb/host_layer_ref.sv",
      "tb/host_layer_host.sv",
      "tb/host_layer_media.sv",
      "tb/host_layer_regport.sv",
      "tb/host_layer_scoreboard.sv",
      "tb/host_layer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reads",
      "+test=replay",
      "+test=writes",
      "+test=table_errors",
      "+test=fences",
      "+test=ordering",
      "+test=protocol",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=registers",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/host_layer_ref.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_cycles_per_burst",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
