# single-port delay line: the write index kept through a functional reset
507s/write_index <= '0;/write_index <= write_index;/
