{
  "top": "wallaroo",
  "files": [
    "rtl/wallaroo_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/fma32_multiplier.sv",
    "rtl/fma32_lzc.sv",
    "rtl/fma32.sv",
    "rtl/recip_seed.sv",
    "rtl/schedule_rom.sv",
    "rtl/scratch.sv",
    "rtl/sequencer.sv",
    "rtl/tile_port.sv",
    "rtl/tile.sv",
    "rtl/ingress.sv",
    "rtl/bypass_slots.sv",
    "rtl/key_writer.sv",
    "rtl/feeder.sv",
    "rtl/dispatch.sv",
    "rtl/spine.sv",
    "rtl/collect.sv",
    "rtl/revision_bit.sv",
    "rtl/revision.sv",
    "rtl/regs.sv",
    "rtl/counters.sv",
    "rtl/wallaroo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wallaroo_tb",
    "files": [
      "tb/fakeram_256x128.sv",
      "tb/wallaroo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.908 +ident=49545507",
      "+test=basic +seed=1 +ident=49545507",
      "+test=ordering +seed=2 +ident=49545507",
      "+test=mixed +seed=3 +ident=49545507",
      "+test=bypass +seed=4 +ident=49545507",
      "+test=edges +seed=5 +ident=49545507",
      "+test=tiles +seed=6 +ident=49545507",
      "+test=ahb +seed=7 +ident=49545507",
      "+test=reset +seed=8 +ident=49545507",
      "+test=handshake +seed=9 +ident=49545507",
      "+test=clear +seed=10 +ident=49545507",
      "+test=clear_reset +seed=11 +ident=49545507"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/itu_model.c",
  "macros": [
    "fakeram_256x128",
    "tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wallaroo/config.mk",
    "sdc": [
      "constraints/wallaroo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ray_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}