// the read flop holds the macro's output whenever no read is pending
always @* if (!r13.read_taken) assert (r13.read_data == r13.macro_read_data);
