# LMS engine: the release mode is never cleared once set
150s/ \&\& hold_count_next != '0;/;/
