module ltl_jlead_logic (
  input  logic [20:8]      product_low,
  input  logic [12:0]      product_high,
  input  logic [5:0]       product_centre,
  input  logic [1:0][5:0]  pitch_inverse_low,
  input  logic [1:0][3:0]  centre_lead_odd,
  input  logic [1:0]       edge_filter,
  input  logic             walk_slot,
  input  logic [1:0]       walk_row,

  input  logic             lead_valid,
  input  logic [10:0]      lead_index,
  input  logic [5:0]       lead_fraction,
  input  logic [6:0]       lead_low,
  input  logic [5:0]       lead_centre_product,
  input  logic             last_lead_valid,
  input  logic [5:0]       last_lead,
  input  logic [5:0]       last_fraction,
  input  logic [6:0]       last_low,
  input  logic [5:0]       last_centre_product,
  input  logic             lead_taken,

  output logic [5:0]       lead_fraction_next,
  output logic [6:0]       lead_low_next,
  output logic [5:0]       lead_centre_product_next,
  output logic [5:0]       last_fraction_next,
  output logic [6:0]       last_low_next,
  output logic [5:0]       last_centre_product_next,
  output logic             run_valid
);

  // lead sum bits 8 to 20
  // the centre lead term k0 * 2^20 + 2^20 reaches bit 20 only through the inverse of k0's lowest bit
  logic [12:0] partial_sum;
  logic        centre_even;

  assign centre_even = ~centre_lead_odd[walk_slot][walk_row];
  assign partial_sum = product_low + product_high + {centre_even, 12'd0};
  assign lead_fraction_next = partial_sum[12:7];
  assign lead_low_next = partial_sum[6:0];
  assign lead_centre_product_next = product_centre * pitch_inverse_low[walk_slot];

  // filter of the check stage
  logic [12:0] lead_distance;
  logic [5:0]  product_distance;
  logic        low_below;
  logic        lead_close;

  assign lead_distance = {lead_index[6:0], lead_fraction} - {1'b0, last_lead, last_fraction};
  assign product_distance = lead_centre_product - last_centre_product;
  assign low_below = (lead_low < last_low) | ((lead_low == last_low) & (product_distance >= 6'd32));
  assign lead_close = edge_filter[walk_slot] & last_lead_valid & (lead_index[10:7] == 4'd0)
                      & ((lead_distance < 13'd16) | ((lead_distance == 13'd16) & low_below));
  assign run_valid = lead_valid & ~lead_close;

  assign last_fraction_next = lead_taken ? lead_fraction : last_fraction;
  assign last_low_next = lead_taken ? lead_low : last_low;
  assign last_centre_product_next = lead_taken ? lead_centre_product : last_centre_product;

endmodule
