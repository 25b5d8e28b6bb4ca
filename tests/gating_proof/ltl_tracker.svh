always @* assert (r13.word_select == {4{4'b0001 << r13.walk_row}});
