-f tb/bench.f
tests/latency/bin_write_monitor.sv
+test=latency
