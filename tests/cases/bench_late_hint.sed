s/avoid\[s\] <= (keep_valid_next & (keep_stage_next != 2'(s))) | (credits_next == 3'd0);/avoid[s] <= (keep_valid \& (keep_stage != 2'(s))) | (credits == 3'd0);/
