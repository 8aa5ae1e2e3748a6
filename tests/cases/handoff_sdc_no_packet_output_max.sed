/^set_output_delay -clock clk -max [0-9.]* \$packet_outputs$/d
