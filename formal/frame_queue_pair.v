// Original and mutated frame queue on the same inputs.
module frame_queue_pair (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        push,
  input  wire [32:0] push_data,
  input  wire        pop,
  output wire [32:0] front_original,
  output wire [32:0] front_mutant,
  output wire        filled_original,
  output wire        filled_mutant,
  output wire        full_original,
  output wire        full_mutant
);

  zse_strip_frame_queue #(
    .WIDTH (33)
  ) original (
    .clk          (clk),
    .rst_n        (rst_n),
    .check_enable (1'b0),
    .push         (push),
    .push_data    (push_data),
    .pop          (pop),
    .front        (front_original),
    .filled       (filled_original),
    .full         (full_original)
  );

  zse_strip_frame_queue_mutant #(
    .WIDTH (33)
  ) mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .check_enable (1'b0),
    .push         (push),
    .push_data    (push_data),
    .pop          (pop),
    .front        (front_mutant),
    .filled       (filled_mutant),
    .full         (full_mutant)
  );

endmodule
