# Drops the reset of the DAC launch flops
/if (!lane_rst_n) begin/{
n
/^ *dac_data <= '0;$/d
}
