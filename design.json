{
  "top": "lacework",
  "files": [
    "rtl/common/lacework_pkg.sv",
    "rtl/channel/filter_sizing_pkg.sv",
    "rtl/channel/mixer_pkg.sv",
    "rtl/top/booth_pkg.sv",
    "rtl/channel/filter_coeffs_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/event_sync.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_2048x39.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/channel/tap_secded_syndrome.sv",
    "rtl/channel/tap_secded_correct.sv",
    "rtl/channel/booth_multiply.sv",
    "rtl/channel/booth_encode.sv",
    "rtl/channel/canceller.sv",
    "rtl/channel/canceller_firmware.sv",
    "rtl/channel/canceller_lane.sv",
    "rtl/channel/canceller_schedule.sv",
    "rtl/channel/channel.sv",
    "rtl/channel/channel_regs.sv",
    "rtl/channel/channel_sequencer.sv",
    "rtl/channel/complex_multiply.sv",
    "rtl/channel/downconverter.sv",
    "rtl/channel/fir_folded.sv",
    "rtl/channel/fir_round.sv",
    "rtl/channel/fir_transposed.sv",
    "rtl/channel/lane_sum.sv",
    "rtl/channel/mixer_down.sv",
    "rtl/channel/mixer_table.sv",
    "rtl/channel/mixer_up.sv",
    "rtl/channel/tap_secded_encode.sv",
    "rtl/channel/upconverter.sv",
    "rtl/channel/xterm_band.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/booth_digits.sv",
    "rtl/top/booth_sum.sv",
    "rtl/top/capture.sv",
    "rtl/top/combiner.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/lacework.sv",
    "rtl/top/saturate_code.sv",
    "rtl/top/secded39_decode.sv",
    "rtl/top/secded39_encode.sv",
    "rtl/top/wideband_input.sv",
    "rtl/top/xterm_channel.sv",
    "rtl/top/xterm_gen.sv",
    "rtl/top/xterm_product.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lacework_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/lacework_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=echo_taps",
      "+test=enable_disable",
      "+test=tap_access",
      "+test=overrun",
      "+test=saturation",
      "+test=capture",
      "+test=ahb_errors",
      "+test=tones",
      "+test=cubic_echo"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lacework.py",
  "macros": [
    "channel",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lacework.mk",
    "sdc": [
      "flow/sdc/lacework_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
