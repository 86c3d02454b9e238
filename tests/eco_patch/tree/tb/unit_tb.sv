// A testbench stand-in for the design description cases
