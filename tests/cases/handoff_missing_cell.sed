# Names a cell that the kit lacks in place of the netlist's first inverter
0,/^ sg13g2_inv_1 /s// sg13g2_inv_9 /
