# dpa_drain.sv: res_last is set by the core reset instead of cleared
0,/res_last  <= 1'b0;/s//res_last  <= 1'b1;/
