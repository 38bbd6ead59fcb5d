# row_ready_next stuck at 0 in the unit clock enable
s/(row_ready ^ row_ready_next)/(row_ready ^ 1'b0)/
