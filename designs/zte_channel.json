{
  "top": "zte_channel",
  "files": [
    "rtl/zte_pkg.sv",
    "rtl/zte_clock_gate.sv",
    "rtl/zte_cubic.sv",
    "rtl/zte_extent.sv",
    "rtl/zte_zone_compare.sv",
    "rtl/zte_first_hit.sv",
    "rtl/zte_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.121, "target_ns": 12.121}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "zte_channel_tb",
    "files": [
      "tb/zte_tb_reference.sv",
      "tb/zte_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/zte_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/zte_channel/config.mk", "sdc": ["constraints/zte_channel_func.sdc"]},
  "goal": {"figure": "bench_screen_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
