# One ADC A bit arrives 1 ns later than the rest of its lane
set_input_delay -clock ADCA_DCO -max 5.5 [get_ports {adca_data[3]}]
