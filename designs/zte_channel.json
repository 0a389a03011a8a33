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
    "top": "zte_tb",
    "files": [
      "rtl/zte_reset_sync.sv",
      "rtl/zte_sync.sv",
      "rtl/zte_zone_ram.sv",
      "rtl/zte_zone_read.sv",
      "rtl/zte_zone_access.sv",
      "rtl/zte_column.sv",
      "rtl/zte_delay_line.sv",
      "rtl/zte_combine.sv",
      "rtl/zte_axi.sv",
      "rtl/zte.sv",
      "tb/zte_tb_reference.sv",
      "tb/zte_tb_axi_master.sv",
      "tb/zte_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/model"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=records +seed=1",
      "+test=records +seed=2",
      "+test=slots +seed=1",
      "+test=long +seed=1",
      "+test=access +seed=1",
      "+test=access +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=sweep +seed=1",
      "+test=model"
    ],
    "instance": "dut.u_channel_0"
  },
  "spec": "doc/plan.rst",
  "model": "model/zte_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/zte_channel/config.mk", "sdc": ["constraints/zte_channel_func.sdc"]},
  "goal": {"figure": "bench_screen_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
