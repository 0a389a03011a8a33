CHANNEL_RTL = rtl/zte_pkg.sv \
              rtl/zte_clock_gate.sv \
              rtl/zte_cubic.sv \
              rtl/zte_extent.sv \
              rtl/zte_zone_compare.sv \
              rtl/zte_first_hit.sv \
              rtl/zte_channel.sv
