module frame_queue_pair_harness;
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  (* anyseq *) wire rst_n;
  (* anyseq *) wire push;
  (* anyseq *) wire [32:0] push_data;
  (* anyseq *) wire pop;

  wire [32:0] front_original;
  wire [32:0] front_mutant;
  wire filled_original;
  wire filled_mutant;
  wire full_original;
  wire full_mutant;
  wire [1:0] count_original;
  wire [1:0] count_mutant;
  wire [32:0] first_original;
  wire [32:0] first_mutant;
  wire [32:0] second_original;
  wire [32:0] second_mutant;

  frame_queue_pair pair (
    .clk(clk), .rst_n(rst_n), .push(push), .push_data(push_data), .pop(pop),
    .front_original(front_original), .front_mutant(front_mutant),
    .filled_original(filled_original), .filled_mutant(filled_mutant),
    .full_original(full_original), .full_mutant(full_mutant),
    .\original.count (count_original), .\mutant.count (count_mutant),
    .\original.entry_first (first_original), .\mutant.entry_first (first_mutant),
    .\original.entry_second (second_original), .\mutant.entry_second (second_mutant)
  );

  // Both queues power up alike, in any state. The context proof shows that
  // the strip never pushes into a full queue without a pop, so the queues
  // are compared only where that holds.
  reg start = 1'b1;
  always @($global_clock) start <= 1'b0;

  wire same_state = count_original == count_mutant && first_original == first_mutant
                    && second_original == second_mutant;

  always @* begin
    if (start)
      assume (same_state);
    assume (!(push && full_original && !pop));
    outputs: assert (front_original == front_mutant && filled_original == filled_mutant
                     && full_original == full_mutant);
    state: assert (same_state);
  end

endmodule
