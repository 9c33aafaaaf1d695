# ring_out[3] given half a nanosecond more than its budget outside the block
/-max .*\[get_ports {ring_out\[3\]}\]$/s/^set_output_delay 10\.0000 /set_output_delay 10.5000 /
