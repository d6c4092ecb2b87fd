set_false_path -from [get_ports rx_valid_n] -to [get_ports dec_bits*]
