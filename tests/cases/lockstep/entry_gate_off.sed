# the accumulator strip's entry gate never opens
/clock_gate u_entry_gate (/,/);/s/\.enable\( *\)(presum_valid)/.enable\1(1'b0)/
