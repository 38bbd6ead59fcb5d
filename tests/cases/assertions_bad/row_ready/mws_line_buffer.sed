# Read step never follows a request, so a row start changes row_ready_next alone
s/read_step   <= req_step;/read_step   <= 1'b0;/
