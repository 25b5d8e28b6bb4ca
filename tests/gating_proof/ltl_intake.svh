// the close line's first stage runs on the free clock, the rest on the gated one
always @* assert (r12.close_rows[0] == r13.close_rows_first && r12.close_frame[0] == r13.close_frame_first &&
                  r12.close_start[0] == r13.close_start_first);

// every later stage agrees, and an event in stage s keeps the count of stages left at or above those it has to pass
for (genvar stage = 1; stage < r13_ltl_pkg::CLOSE_DELAY; stage++) begin : g_close
  always @* assert (r12.close_rows[stage] == r13.close_rows[stage] &&
                    r12.close_frame[stage] == r13.close_frame[stage] &&
                    r12.close_start[stage] == r13.close_start[stage] &&
                    r12.close_start_owner[stage] == r13.close_start_owner[stage]);
  always @* if (r13.close_rows[stage] != '0 || r13.close_frame[stage] || r13.close_start[stage] ||
                r13.close_start_owner[stage] != '0)
    assert (r13.close_left >= 5'(r13_ltl_pkg::CLOSE_DELAY - stage));
end
