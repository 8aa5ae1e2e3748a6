/^set_input_delay -clock clk -max [0-9.]+ \$packet_inputs$/ { $5 = sprintf("%.3f", $5 + 5) }
{ print }
