{
  "top": "vcap",
  "files": [
    "build/eco1/src/rtl/vcap_pkg.sv",
    "build/eco1/src/rtl/vcap.sv",
    "build/eco1/src/rtl/vcap_allocator.sv",
    "build/eco1/src/rtl/vcap_axi_master.sv",
    "build/eco1/src/rtl/vcap_axi_skid.sv",
    "build/eco1/src/rtl/vcap_clock_gate.sv",
    "build/eco1/src/rtl/vcap_clock_mux.sv",
    "build/eco1/src/rtl/vcap_clock_reset.sv",
    "build/eco1/src/rtl/vcap_code_table.sv",
    "build/eco1/src/rtl/vcap_config.sv",
    "build/eco1/src/rtl/vcap_config_core.sv",
    "build/eco1/src/rtl/vcap_config_sink.sv",
    "build/eco1/src/rtl/vcap_decode.sv",
    "build/eco1/src/rtl/vcap_encode.sv",
    "build/eco1/src/rtl/vcap_fifo_2c_flop.sv",
    "build/eco1/src/rtl/vcap_fifo_2c_ram.sv",
    "build/eco1/src/rtl/vcap_gray_counter.sv",
    "build/eco1/src/rtl/vcap_ingress.sv",
    "build/eco1/src/rtl/vcap_med.sv",
    "build/eco1/src/rtl/vcap_packer.sv",
    "build/eco1/src/rtl/vcap_predict.sv",
    "build/eco1/src/rtl/vcap_raster.sv",
    "build/eco1/src/rtl/vcap_reader.sv",
    "build/eco1/src/rtl/vcap_reconstruct.sv",
    "build/eco1/src/rtl/vcap_reset_sync.sv",
    "build/eco1/src/rtl/vcap_rf_128x128.sv",
    "build/eco1/src/rtl/vcap_rf_64x128.sv",
    "build/eco1/src/rtl/vcap_scan_out_gate.sv",
    "build/eco1/src/rtl/vcap_sram_line.sv",
    "build/eco1/src/rtl/vcap_sram_link.sv",
    "build/eco1/src/rtl/vcap_sync.sv",
    "build/eco1/src/rtl/vcap_unpack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "vid_clk",
      "period_ns": 3.367,
      "target_ns": 3.367
    },
    {
      "port": "mem_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "sink_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "vid_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sink_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcap_tb",
    "files": [
      "build/eco1/src/tb/vcap_axi_slave.sv",
      "build/eco1/src/tb/vcap_video_source.sv",
      "build/eco1/src/tb/vcap_sink_monitor.sv",
      "build/eco1/src/tb/vcap_config_driver.sv",
      "build/eco1/src/tb/vcap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=drops_pool",
      "+test=mode_change",
      "+test=resets",
      "+test=config",
      "+test=packets",
      "+test=random +seed=1",
      "+test=random +seed=30",
      "+test=random +seed=14",
      "+test=random +seed=24",
      "+test=random +seed=113"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vcap_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vcap_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
