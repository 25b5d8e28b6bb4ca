// the port registers hold zero between beats
always @* if (!r13.tvalid_q) assert (r13.tdata_q == '0 && !r13.tlast_q);

// queue pointers and count stay within the six entries
always @* assert (r13.read_pointer_q < 3'd6 && r13.write_pointer_q < 3'd6 && r13.queue_count_q <= 3'd6);
