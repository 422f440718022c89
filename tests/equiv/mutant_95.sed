# mutant 95: scan_slot resets to 1
503s/scan_slot <= 5'd0;/scan_slot <= 5'd1;/
