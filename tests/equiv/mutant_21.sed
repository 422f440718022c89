# mutant 21: the reset of lead_a[3] is lost
125s/^        lead_a\[p\] <= 6'd0;$/        if (p != 3) lead_a[p] <= 6'd0;/
