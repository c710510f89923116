bind tile_loader kmap_hold_check #(.FLIP(2'b01)) u_kmap_hold_check (.*);
