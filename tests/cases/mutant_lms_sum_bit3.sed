# LMS engine: bit 3 of the sum inverted in the comparison with the positive limit
400s/if (sum > (CW+1)'((1 <<< (CW - 1)) - 1)) begin/if ((sum ^ (CW+1)'(8)) > (CW+1)'((1 <<< (CW - 1)) - 1)) begin/
