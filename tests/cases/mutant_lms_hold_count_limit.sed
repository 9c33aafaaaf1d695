# LMS engine: the hold count does not stop at HOLD_LIMIT
110s/hold_count_next = (int'(hold_count) == HOLD_LIMIT) ? hold_count : hold_count + 1'b1;/hold_count_next = hold_count + 1'b1;/
