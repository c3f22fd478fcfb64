// New spare bits for the word of a touched way, pointing every tree node on its path away from it.
module bank_plru_touch
  import soapstone_pkg::*;
(
  input  logic [3:0] spare [4],
  input  logic [2:0] way,
  output logic [3:0] touched_spare           // spare bits of word way[2:1]
);

  logic       root;
  logic       middle;
  logic [2:1] own;

  assign own = spare[way[2:1]][2:1];
  assign root = spare[0][2] ^ spare[1][2] ^ spare[2][2] ^ spare[3][2];
  assign middle = spare[{way[2], 1'b0}][1] ^ spare[{way[2], 1'b1}][1];

  // Flip this word's share wherever the node does not yet point away
  assign touched_spare[3] = 1'b0;
  assign touched_spare[2] = own[2] ^ (root ^ !way[2]);
  assign touched_spare[1] = own[1] ^ (middle ^ !way[1]);
  assign touched_spare[0] = !way[0];

endmodule
