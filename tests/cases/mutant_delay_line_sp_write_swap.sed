# single-port delay line: write edges of the two parities swapped (slot-12 edge when D + F + S is odd, slot-11 when even)
501s/assign write_slot = write_odd ? slot == 4'd9 : slot == 4'd10;/assign write_slot = write_odd ? slot == 4'd10 : slot == 4'd9;/
