// Three-input adder
module cab_part_add3 (
  input  logic [31:0] first,
  input  logic [31:0] second,
  input  logic [31:0] third,
  output logic [31:0] total
);

  logic [31:0] save;
  logic [31:0] majority;
  logic [31:0] carry;

  // Compress to two terms, then one carry-propagate add
  assign save = first ^ second ^ third;
  assign majority = (first & second) | (first & third) | (second & third);
  assign carry = {majority[30:0], 1'b0};
  assign total = save + carry;

endmodule
