// Tree pseudo-LRU victim choice among the ways that no tracker entry holds.
module bank_plru_victim
  import soapstone_pkg::*;
(
  input  logic [3:0]      spare [4],     // spare bits of the four tag words
  input  logic [WAYS-1:0] eligible,
  output logic            victim_valid,
  output logic [2:0]      victim_way
);

  // TREE BITS
  // The root and the two middle nodes are kept as XOR shares over the words, so that
  // touching a way rewrites only that way's word.
  logic       root;
  logic [1:0] middle;
  logic [3:0] leaf;

  assign root = spare[0][2] ^ spare[1][2] ^ spare[2][2] ^ spare[3][2];
  assign middle[0] = spare[0][1] ^ spare[1][1];
  assign middle[1] = spare[2][1] ^ spare[3][1];

  for (genvar k = 0; k < 4; k++) begin : g_leaf
    assign leaf[k] = spare[k][0];
  end

  // ELIGIBLE SUBTREES
  logic [3:0] pair_eligible;
  logic [1:0] half_eligible;

  for (genvar k = 0; k < 4; k++) begin : g_pair
    assign pair_eligible[k] = eligible[2 * k] | eligible[2 * k + 1];
  end

  assign half_eligible[0] = pair_eligible[0] | pair_eligible[1];
  assign half_eligible[1] = pair_eligible[2] | pair_eligible[3];

  // WALK
  // A node set to 1 points at its upper subtree. A subtree with no eligible way is passed over.
  logic       upper_half;
  logic       upper_pair;
  logic       upper_way;
  logic [1:0] pair;

  assign upper_half = half_eligible[1] && (root || !half_eligible[0]);
  assign upper_pair = pair_eligible[{upper_half, 1'b1}] && (middle[upper_half] || !pair_eligible[{upper_half, 1'b0}]);
  assign pair = {upper_half, upper_pair};
  assign upper_way = eligible[{pair, 1'b1}] && (leaf[pair] || !eligible[{pair, 1'b0}]);

  assign victim_valid = |eligible;
  assign victim_way = {pair, upper_way};

endmodule
