# mutant 28: bit 1 of resync_age + 3'd1 stuck at 1
335s/resync_age <= resync_age + 3'd1;/resync_age <= (resync_age + 3'd1) | 3'b010;/
