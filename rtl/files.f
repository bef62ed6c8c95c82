# Synthesizable RTL in compile order
rtl/common/nd_pkg.sv
rtl/common/nd_sync.sv
rtl/common/nd_reset_sync.sv
rtl/common/nd_pulse_sync.sv
rtl/common/nd_async_fifo.sv
