// Zero-suppression encoder partition for one 64-column strip.
`timescale 1ns / 1ps
module zse_strip #(
  parameter OUT_FIFO_DEPTH = 12
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [1:0]   strip_id,
  input  wire [15:0]  mtx_hit,
  input  wire [191:0] mtx_count,
  input  wire         mtx_valid,
  input  wire         frame_start,
  input  wire [15:0]  frame_number,
  input  wire [15:0]  frame_tag,
  input  wire         frame_first,
  output wire         credit_return,
  output wire         fb_rd_en,
  output wire [8:0]   fb_rd_addr,
  input  wire [31:0]  fb_rd_data,
  output wire         fb_wr_en,
  output wire [8:0]   fb_wr_addr,
  output wire [3:0]   fb_wr_mask,
  output wire [15:0]  fb_wr_data,
  output wire [63:0]  out_data,
  output wire         out_valid,
  output wire         out_last,
  input  wire         out_grant,
  output wire         out_burst_done,
  output wire [4:0]   out_burst_len,
  output reg          busy,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  localparam BURST_WORDS = OUT_FIFO_DEPTH / 2 - 1;

  // PORT REGISTERS
  reg        reset_n;
  reg [1:0]  strip_number;
  reg        frame_valid;
  reg [32:0] frame_info;            // {first, tag, number}

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  always @(posedge clk) begin
    strip_number <= strip_id;
    frame_info   <= {frame_first, frame_tag, frame_number};
  end

  // The checks hold once reset has reached the port, and not while the
  // chains shift, which scrambles the registers around the partition.
  wire check_enable = rst_n && !scan_en;

  always @(posedge clk) begin
    if (!reset_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= frame_start;
    end
  end

  // PIPELINE CONTROL
  // Stage 1 holds the popped group, stage 2 the region outputs, stage 3 the
  // coded group. Groups without a record leave at stage 2.
  reg       stage1_valid;
  reg [9:0] stage1_group;
  reg       stage2_valid;
  reg [9:0] stage2_group;
  reg       stage2_record;
  reg       stage2_nonempty;
  reg       stage3_valid;
  reg [9:0] group_index;            // next group to pop
  reg       current_first;

  wire split_free;
  wire buffer_filled;
  wire word_ready;

  wire ready3 = !stage3_valid || split_free;
  wire load3  = stage2_valid && stage2_record && ready3;
  wire take2  = stage2_valid && (!stage2_record || ready3);
  wire ready2 = !stage2_valid || take2;
  wire load2  = stage1_valid && ready2;
  wire ready1 = !stage1_valid || ready2;
  wire header_room;
  wire pop    = buffer_filled && word_ready && ready1 && header_room;

  always @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      group_index  <= 10'd0;
    end else begin
      stage1_valid <= pop || (stage1_valid && !ready2);
      stage2_valid <= load2 || (stage2_valid && !take2);
      stage3_valid <= load3 || (stage3_valid && !split_free);
      if (pop) begin
        group_index <= group_index + 10'd1;
      end
    end
  end

  // FRAME INFORMATION
  // The frame queue holds a frame until its group 0 is popped, the header
  // queue until the packer starts it. Frames without records pass the region
  // stage at one group per cycle behind a stalled packer, so a group 0 waits
  // while the header queue is full.
  wire [32:0] frame_queue_front;
  wire [32:0] header_queue_front;
  wire        frame_queue_filled;
  wire        header_queue_filled;
  wire        header_queue_full;
  wire        unused_frame_queue_full;
  wire        info_pop;
  wire        pop_group_zero = pop && (group_index == 10'd0);
  wire        pop_first      = (group_index == 10'd0) ? frame_queue_front[32] : current_first;

  zse_strip_frame_queue #(
    .WIDTH (33)
  ) u_frame_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .check_enable (check_enable),
    .push      (frame_valid),
    .push_data (frame_info),
    .pop       (pop_group_zero),
    .front     (frame_queue_front),
    .filled    (frame_queue_filled),
    .full      (unused_frame_queue_full)
  );

  zse_strip_frame_queue #(
    .WIDTH (33)
  ) u_header_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .check_enable (check_enable),
    .push      (pop_group_zero),
    .push_data (frame_queue_front),
    .pop       (info_pop),
    .front     (header_queue_front),
    .filled    (header_queue_filled),
    .full      (header_queue_full)
  );

  assign header_room = !(group_index == 10'd0 && header_queue_full);

  always @(posedge clk) begin
    if (pop_group_zero) begin
      current_first <= frame_queue_front[32];
    end
  end

  // INPUT BUFFER
  wire [15:0]  group_hit;
  wire [191:0] group_count;
  wire         input_active;

  zse_strip_input u_input (
    .clk           (clk),
    .rst_n         (reset_n),
    .check_enable  (check_enable),
    .mtx_valid     (mtx_valid),
    .mtx_hit       (mtx_hit),
    .mtx_count     (mtx_count),
    .pop           (pop),
    .filled        (buffer_filled),
    .group_hit     (group_hit),
    .group_count   (group_count),
    .credit_return (credit_return),
    .active        (input_active)
  );

  // FRAME BUFFER
  wire [15:0] previous;
  wire        occupancy_active;

  zse_strip_occupancy u_occupancy (
    .clk        (clk),
    .rst_n      (reset_n),
    .check_enable (check_enable),
    .pop        (pop),
    .group      (group_index),
    .first      (pop_first),
    .word_ready (word_ready),
    .previous   (previous),
    .fb_rd_en   (fb_rd_en),
    .fb_rd_addr (fb_rd_addr),
    .fb_rd_data (fb_rd_data),
    .fb_wr_en   (fb_wr_en),
    .fb_wr_addr (fb_wr_addr),
    .fb_wr_mask (fb_wr_mask),
    .active     (occupancy_active)
  );

  // The stage 1 hit register doubles as the write data, one cycle after the pop.
  assign fb_wr_data = group_hit;

  // RECORD FLAGS
  wire group_nonempty = |(group_hit | previous);

  always @(posedge clk) begin
    if (pop) begin
      stage1_group <= group_index;
    end
  end

  always @(posedge clk) begin
    if (load2) begin
      stage2_group    <= stage1_group;
      stage2_nonempty <= group_nonempty;
      stage2_record   <= group_nonempty || (stage1_group == 10'd1023);
    end
  end

  // REGION UNITS
  wire [15:0]  change;
  wire [15:0]  change_q;
  wire [191:0] count_q;

  genvar pair;
  generate
    for (pair = 0; pair < 8; pair = pair + 1) begin : g_region
      zse_strip_region u_region (
        .clk      (clk),
        .load     (load2),
        .hit      (group_hit[2*pair +: 2]),
        .previous (previous[2*pair +: 2]),
        .count    (group_count[24*pair +: 24]),
        .change   (change[2*pair +: 2]),
        .change_q (change_q[2*pair +: 2]),
        .count_q  (count_q[24*pair +: 24])
      );
    end
  endgenerate

  // RUN-LENGTH CODER AND COMPACTOR
  wire [4:0]   hit_total;
  wire [4:0]   change_total;
  wire [10:0]  skip_code;
  wire         skip_long;
  wire [6:0]   head_length;
  wire [8:0]   record_length;
  wire         record_begin;
  wire         record_end;
  wire [287:0] record;

  zse_strip_rlc u_rlc (
    .clk          (clk),
    .rst_n        (reset_n),
    .load         (load3),
    .group        (stage2_group),
    .nonempty     (stage2_nonempty),
    .hit_total    (hit_total),
    .change_total (change_total),
    .skip_code    (skip_code),
    .skip_long    (skip_long),
    .head_length  (head_length),
    .length       (record_length),
    .frame_begin  (record_begin),
    .frame_end    (record_end)
  );

  zse_strip_compactor u_compactor (
    .clk          (clk),
    .load_prefix  (load2),
    .hit          (group_hit),
    .change       (change),
    .hit_total    (hit_total),
    .change_total (change_total),
    .load_packed  (load3),
    .change_q     (change_q),
    .count_q      (count_q),
    .skip_code    (skip_code),
    .skip_long    (skip_long),
    .head_length  (head_length),
    .record       (record)
  );

  // PACKER
  wire        word_valid;
  wire [63:0] word_data;
  wire        word_last;
  wire        word_burst_end;
  wire [4:0]  word_burst_length;
  wire [4:0]  fifo_count;
  wire        packer_active;

  zse_strip_packer #(
    .DEPTH       (OUT_FIFO_DEPTH),
    .BURST_WORDS (BURST_WORDS)
  ) u_packer (
    .clk               (clk),
    .rst_n             (reset_n),
    .check_enable      (check_enable),
    .record_valid      (stage3_valid),
    .record            (record),
    .record_length     (record_length),
    .record_begin      (record_begin),
    .record_end        (record_end),
    .split_free        (split_free),
    .frame_info        (header_queue_front),
    .info_pop          (info_pop),
    .strip_id          (strip_number),
    .fifo_count        (fifo_count),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_last         (word_last),
    .word_burst_end    (word_burst_end),
    .word_burst_length (word_burst_length),
    .active            (packer_active)
  );

  // OUTPUT FIFO
  wire fifo_active;

  zse_strip_out_fifo #(
    .DEPTH (OUT_FIFO_DEPTH)
  ) u_out_fifo (
    .clk                (clk),
    .rst_n              (reset_n),
    .check_enable       (check_enable),
    .write              (word_valid),
    .write_data         (word_data),
    .write_last         (word_last),
    .write_burst_end    (word_burst_end),
    .write_burst_length (word_burst_length),
    .count              (fifo_count),
    .out_grant          (out_grant),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .out_last           (out_last),
    .out_burst_done     (out_burst_done),
    .out_burst_len      (out_burst_len),
    .active             (fifo_active)
  );

  // BUSY
  always @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= frame_valid || frame_queue_filled || header_queue_filled || input_active || occupancy_active
              || credit_return || stage1_valid || stage2_valid || stage3_valid || packer_active || fifo_active;
    end
  end

  // SCAN
  // Scan enable reaches the flops only after scan insertion.
  wire unused_scan_en = scan_en;

  genvar chain;
  generate
    for (chain = 0; chain < 8; chain = chain + 1) begin : g_scan
      zse_lockup_latch u_lockup (
        .clk (clk),
        .d   (scan_in[chain]),
        .q   (scan_out[chain])
      );
    end
  endgenerate

  // CHECKS
  always @(posedge clk) begin
    if (reset_n && check_enable) begin
      frame_info_first: assert (!(pop_group_zero && !frame_queue_filled));
    end
    parameter_range: assert (OUT_FIFO_DEPTH >= 12 && OUT_FIFO_DEPTH <= 28 && OUT_FIFO_DEPTH % 2 == 0);
  end

endmodule
