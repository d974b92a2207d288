// Round-robin burst merger of the four strip streams.
module zse_merger (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         check_enable, // reset has acted and scan is off, for the assertions

  // Strip stream ports
  input  wire [255:0] strip_data,
  input  wire [3:0]   strip_valid,
  input  wire [3:0]   strip_last,
  input  wire [3:0]   strip_burst_done,
  input  wire [19:0]  strip_burst_len,
  output reg  [3:0]   strip_grant,

  // Link FIFO and framer
  input  wire         fifo_read,
  input  wire [2:0]   trailer_count,
  input  wire         trailer_sent,
  output reg          merged_valid,
  output reg  [63:0]  merged_data,
  output reg          merged_last,
  output wire         busy
);

  localparam LINK_WORDS    = 10'd512;
  localparam MAX_BURST     = 10'd31;    // largest out_burst_len
  localparam QUEUE_DEPTH   = 16;        // bursts of two words fill a 28-word strip FIFO
  localparam TRAILER_SLOTS = 3'd4;      // trailer address queue of the link FIFO

  // INPUT REGISTERS
  reg [255:0] data_q;
  reg [3:0]   valid_q;
  reg [3:0]   last_q;
  reg [3:0]   done_q;
  reg [19:0]  length_q;

  always @(posedge clk) begin
    data_q   <= strip_data;
    last_q   <= strip_last;
    length_q <= strip_burst_len;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 4'd0;
      done_q  <= 4'd0;
    end else begin
      valid_q <= strip_valid;
      done_q  <= strip_burst_done;
    end
  end

  // MERGE
  // The grant schedule lets at most one strip deliver in a cycle, so an
  // AND-OR selection is enough.
  reg [63:0] select_data;
  integer s;

  always @(*) begin
    select_data = 64'd0;
    for (s = 0; s < 4; s = s + 1) begin
      if (valid_q[s])
        select_data = select_data | data_q[64*s +: 64];
    end
  end

  always @(posedge clk) begin
    merged_data <= select_data;
    merged_last <= |(valid_q & last_q);
  end

  always @(posedge clk) begin
    if (!reset_n)
      merged_valid <= 1'b0;
    else
      merged_valid <= |valid_q;
  end

  // PICK AND GRANT STATE
  reg       pick_valid;
  reg [1:0] pick_strip;
  reg [4:0] pick_length;
  reg [1:0] round_robin;
  reg [4:0] slot_wait;
  reg       frame_open;
  reg [9:0] reserved;

  wire room_ok    = reserved <= (LINK_WORDS - MAX_BURST - 10'd2);
  wire trailer_ok = frame_open || (trailer_count < (TRAILER_SLOTS - 3'd1));
  wire grant_now  = pick_valid && (slot_wait == 5'd0) && room_ok && trailer_ok;

  // STRIP QUEUES
  // A strip is picked only when its previous burst has arrived whole, since
  // only then is it known whether that burst held the strip's last word.
  wire [3:0]  candidate;
  wire [19:0] head_length;
  wire [3:0]  in_flight;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_strip
      reg [4:0] queue [0:QUEUE_DEPTH-1];
      reg [3:0] write_index;
      reg [3:0] read_index;
      reg [4:0] announced;
      reg [4:0] remaining;
      reg       masked;

      wire granted = grant_now && (pick_strip == g);

      always @(posedge clk) begin
        if (done_q[g])
          queue[write_index] <= length_q[5*g +: 5];
      end

      always @(posedge clk) begin
        if (!reset_n) begin
          write_index <= 4'd0;
          read_index  <= 4'd0;
          announced   <= 5'd0;
          remaining   <= 5'd0;
          masked      <= 1'b0;
        end else begin
          if (done_q[g])
            write_index <= write_index + 4'd1;
          if (granted)
            read_index <= read_index + 4'd1;

          announced <= announced + {4'd0, done_q[g]} - {4'd0, granted};

          if (granted)
            remaining <= pick_length;
          else if (valid_q[g])
            remaining <= remaining - 5'd1;

          if (trailer_sent)
            masked <= 1'b0;
          else if (valid_q[g] && last_q[g])
            masked <= 1'b1;
        end
      end

      assign head_length[5*g +: 5] = queue[read_index];
      assign in_flight[g] = remaining != 5'd0;
      assign candidate[g] = (announced != 5'd0) && !masked && !in_flight[g] &&
                            !(pick_valid && (pick_strip == g));

      // Queue overflow and words without a grant
      always @(posedge clk) begin
        if (reset_n && check_enable) begin
          assert (!(done_q[g] && (announced == QUEUE_DEPTH)));
          assert (!(valid_q[g] && !in_flight[g]));
        end
      end
    end
  endgenerate

  // ROUND ROBIN PICK
  reg       choice_valid;
  reg [1:0] choice;
  reg [1:0] index;
  integer   k;

  always @(*) begin
    choice_valid = 1'b0;
    choice       = round_robin;
    for (k = 4; k >= 1; k = k - 1) begin
      index = round_robin + k[1:0];
      if (candidate[index]) begin
        choice_valid = 1'b1;
        choice       = index;
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      pick_valid  <= 1'b0;
      round_robin <= 2'd3;
    end else if (!pick_valid || grant_now) begin
      pick_valid <= choice_valid;
      if (choice_valid)
        round_robin <= choice;
    end
  end

  always @(posedge clk) begin
    if ((!pick_valid || grant_now) && choice_valid) begin
      pick_strip  <= choice;
      pick_length <= head_length[5*choice +: 5];
    end
  end

  // GRANT
  // The next grant leaves exactly when the previous burst's slots are used,
  // so bursts reach the merge register back to back. A frame's first grant
  // reserves its header and trailer as well.
  wire [9:0] grant_words = grant_now ? ({5'd0, pick_length} + (frame_open ? 10'd0 : 10'd2)) : 10'd0;

  always @(posedge clk) begin
    if (!reset_n) begin
      strip_grant <= 4'd0;
      slot_wait   <= 5'd0;
      frame_open  <= 1'b0;
      reserved    <= 10'd0;
    end else begin
      strip_grant <= grant_now ? (4'b0001 << pick_strip) : 4'd0;

      if (grant_now)
        slot_wait <= pick_length - 5'd1;
      else if (slot_wait != 5'd0)
        slot_wait <= slot_wait - 5'd1;

      if (trailer_sent)
        frame_open <= 1'b0;
      else if (grant_now)
        frame_open <= 1'b1;

      reserved <= reserved + grant_words - {9'd0, fifo_read};
    end
  end

  assign busy = (|valid_q) || (|done_q) || merged_valid || (|strip_grant) || (|in_flight) || frame_open;

  // ASSERTIONS
  always @(posedge clk) begin
    if (reset_n && check_enable) begin
      single_source: assert ((valid_q & (valid_q - 4'd1)) == 4'd0);
      reserve_range: assert (reserved <= LINK_WORDS);
      trailer_alone: assert (!(trailer_sent && grant_now));
    end
  end

endmodule
