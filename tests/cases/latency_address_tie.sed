/\\g_bank\[2\]\.u_bank\.g_half\[0\]\.u_sram\.u_macro /,/\.addr_in(/s/\.addr_in({[^,]*,/.addr_in({1'b1,/
