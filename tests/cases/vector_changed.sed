# one DAC word of the workload changed: line 900 read as valid zero data
900s/^.*$/1000/
