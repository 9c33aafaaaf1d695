# single-port delay line: the write of odd D + F + S moved to the slot-15 edge, after the forward read
501s/assign write_slot = write_odd ? slot == 4'd9 : slot == 4'd10;/assign write_slot = write_odd ? slot == 4'd13 : slot == 4'd10;/
