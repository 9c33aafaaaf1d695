# LMS engine: the reduced step of mu 8 to 10 is mu + 3, past mu 11
96s/return 4'd11;/return mu + 4'd3;/
