module ltl_jlead_logic (
  input  logic [20:0]      product_low,
  input  logic [12:0]      product_high,
  input  logic [1:0][3:0]  centre_lead_odd,
  input  logic [1:0]       edge_filter,
  input  logic             walk_slot,
  input  logic [1:0]       walk_row,

  input  logic             lead_valid,
  input  logic [10:0]      lead_index,
  input  logic [5:0]       lead_fraction,
  input  logic             last_lead_valid,
  input  logic [5:0]       last_lead,
  input  logic [5:0]       last_fraction,
  input  logic             lead_taken,

  output logic [5:0]       lead_fraction_next,
  output logic [5:0]       last_fraction_next,
  output logic             run_valid
);

  // low bits of the lead sum
  // the centre lead term k0 * 2^20 + 2^20 reaches bit 20 only through the inverse of k0's lowest bit
  logic [20:0] partial_sum;
  logic        centre_even;

  assign centre_even = ~centre_lead_odd[walk_slot][walk_row];
  assign partial_sum = product_low + {product_high, 8'd0} + {centre_even, 20'd0};
  assign lead_fraction_next = partial_sum[20:15];

  // filter of the check stage
  logic [12:0] lead_distance;
  logic        lead_close;

  assign lead_distance = {lead_index[6:0], lead_fraction} - {1'b0, last_lead, last_fraction};
  assign lead_close = edge_filter[walk_slot] & last_lead_valid & (lead_index[10:7] == 4'd0) & (lead_distance < 13'd16);
  assign run_valid = lead_valid & ~lead_close;

  assign last_fraction_next = lead_taken ? lead_fraction : last_fraction;

endmodule
