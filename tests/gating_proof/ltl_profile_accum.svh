// stage data agree while their valid bit is set
always @* if (r13.stage1_valid)
  assert (r12.stage1_word == r13.stage1_word && r12.stage1_half == r13.stage1_half &&
          r12.stage1_value == r13.stage1_value);
always @* if (r13.stage2_valid)
  assert (r12.stage2_word == r13.stage2_word && r12.stage2_half == r13.stage2_half &&
          r12.stage2_value == r13.stage2_value);

// the older sum equals the sum unless the sum was loaded at the last edge
always @* if (!r13.sum_loaded) assert (r13.old_sum_word == r13.sum_word);
