# mutant 100: release_go stuck at 1 where loc_start takes it
209s/loc_start <= release_go;/loc_start <= 1'b1;/
