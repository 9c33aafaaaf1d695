# restart falls at the edge that restarts the divided clocks instead of the
# edge after it, so it changes at the edge that it marks
s/^\(\s*restart <= \)!frame_reset_n || (restart \&\& slot == 4'd15);/\1!frame_reset_n;/
