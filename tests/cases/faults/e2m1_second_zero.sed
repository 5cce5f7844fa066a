# dpa_slot.sv: the zero test of the second E2M1 element of B is lost
s/exponent_next\[5:3\] = (a_zero\[1\] || b_zero\[1\]) ? 3'd0 : exponent_high;/exponent_next[5:3] = (a_zero[1] || 1'b0) ? 3'd0 : exponent_high;/
