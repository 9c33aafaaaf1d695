# LMS engine: the hold count rises only while an adapt bit is set
110s/hold_count_next = (int'(hold_count) == HOLD_LIMIT) ? hold_count/hold_count_next = (int'(hold_count) == HOLD_LIMIT || !(near_adapt || far_adapt)) ? hold_count/
