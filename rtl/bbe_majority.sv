// Majority of nine votes (at least five set).
module bbe_majority (
  input  logic [8:0] votes,
  output logic       majority
);

  // THREE GROUPS OF THREE
  logic [2:0] group_sum;
  logic [2:0] group_carry;

  for (genvar g = 0; g < 3; g++) begin : g_group
    assign group_sum[g]   = votes[3*g] ^ votes[3*g+1] ^ votes[3*g+2];
    assign group_carry[g] = (votes[3*g] & votes[3*g+1]) | (votes[3*g] & votes[3*g+2]) | (votes[3*g+1] & votes[3*g+2]);
  end

  // COUNT = ONES + 2 * (TWOS_LOW + TWOS_HIGH) + 4 * FOURS
  logic ones;
  logic twos_low;
  logic twos_high;
  logic fours;

  assign ones      = group_sum[0] ^ group_sum[1] ^ group_sum[2];
  assign twos_low  = (group_sum[0] & group_sum[1]) | (group_sum[0] & group_sum[2]) | (group_sum[1] & group_sum[2]);
  assign twos_high = group_carry[0] ^ group_carry[1] ^ group_carry[2];
  assign fours     = (group_carry[0] & group_carry[1]) | (group_carry[0] & group_carry[2]) | (group_carry[1] & group_carry[2]);

  assign majority = fours ? (ones | twos_low | twos_high) : (ones & twos_low & twos_high);

endmodule
