# design assertions as before their test-mode term: test_mode out of the disable condition, and the flag not cleared in the test modes
/disable iff/s/ || test_mode)/)/
s/reset_seen <= 1'b0;/reset_seen <= reset_seen;/
