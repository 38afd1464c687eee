# The clock pin of one spare flop taken off its tie net onto a net that
# nothing drives, so the clock tree check must count it as a sink without a
# clock arrival and leave out only the other spare flops.
s/ spare_c00_DFFHQNx1_0 (\.CLK(spare_c00_low)/ spare_c00_DFFHQNx1_0 (.CLK(spare_c00_loose_clock)/
/^ wire spare_c00_low;$/a\ wire spare_c00_loose_clock;
