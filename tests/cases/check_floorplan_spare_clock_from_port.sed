s/( spare_g0_0_tielo_0 L )/( PIN scan_en )/
