# Release 1.3 testbench runs
