`verilator_config

// Trace the fabric alone, not the bench
tracing_off -scope "lmx_activity_top"
tracing_on -scope "lmx_activity_top.u_bench.dut"
