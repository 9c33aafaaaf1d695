# single-port delay line: write_pending kept through a functional reset
493s/write_pending <= 1'b0;/write_pending <= write_pending;/
