# dpa_run_control.sv: start_seen is set by the core reset instead of cleared
s/start_seen <= 1'b0;/start_seen <= 1'b1;/
