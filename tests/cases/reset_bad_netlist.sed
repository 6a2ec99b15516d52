# Ties off the reset pins of the DAC launch flops
/^ *sg13g2_[a-z0-9_]* \\u_core\.u_dac_lane\.dac_data\[[0-9]*\]/,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
