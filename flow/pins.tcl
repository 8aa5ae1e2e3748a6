# PIN SIDES
set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:*
set_io_pin_constraint -pin_names [get_ports $pins_east] -region right:*
set_io_pin_constraint -pin_names [get_ports $pins_south] -region bottom:*

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance $pin_corner_keepout -exclude top:*
