# Queue slot and fetch pair counted past their last entries
s/return (slot == 3'd6) ? 3'd0 : slot + 3'd1;/return slot + 3'd1;/
s/(head_pair == 2'd2) ? 2'd0 : head_pair + 2'd1/head_pair + 2'd1/
