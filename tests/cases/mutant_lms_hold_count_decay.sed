# LMS engine: an unclipped frame clears the hold count instead of taking one off
112s/hold_count_next = (hold_count == '0) ? hold_count : hold_count - 1'b1;/hold_count_next = '0;/
