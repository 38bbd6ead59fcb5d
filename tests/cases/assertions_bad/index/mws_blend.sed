# Output FIFO read slot counted past its last entry
s/assign read_slot_next = (read_slot == LAST_SLOT) ? '0 : read_slot + 1'b1;/assign read_slot_next = read_slot + 1'b1;/
