# single-port delay line: the write enable set in both slots, so a frame writes at the slot-11 and slot-12 edges
501s/assign write_slot = write_odd ? slot == 4'd9 : slot == 4'd10;/assign write_slot = slot == 4'd9 || slot == 4'd10;/
