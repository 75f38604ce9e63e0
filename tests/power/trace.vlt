`verilator_config

// The simulator dumps the whole design whatever scope $dumpvars names, and
// the bench's real variables then reach the VCD, whose reader takes an
// identifier that begins with # for a time. Only the DUT's signals are
// traced: the bench's own, those of its named blocks and its package are
// left out.
tracing_off -scope "nre_tb" -levels 1
tracing_off -scope "nre_tb.apb_master"
tracing_off -scope "nre_tb.sample_source"
tracing_off -scope "nre_tb.settings"
tracing_off -scope "nre_tb.watchdog"
tracing_off -scope "nre_tb_pkg"
tracing_off -scope "nre_power_dump" -levels 1
