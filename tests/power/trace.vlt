`verilator_config
// Trace scope
tracing_off -file "*/sg13g2_sram/*"
tracing_off -file "*/cell_models.v"
