# dpa_run_control.sv: the busy count's low word wraps without a carry
s/busy_cycles <= busy_cycles + 64'd1;/busy_cycles <= {busy_cycles[63:32], busy_cycles[31:0] + 32'd1};/
