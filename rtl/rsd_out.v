// Output stage: adds the solver's error values to the pass-2 data and sends each codeword
// as seven 64-bit words. Words 0 to 5 follow error blocks 0 to 2, two words a block, and
// word 6 follows once the status is in. A codeword handed over without the parity wait
// leaves one cycle later (cw_pad), which keeps the latency the same for every codeword.

module rsd_out (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // From the syndrome unit and slot control
  input  wire [127:0] pass2_data,
  input  wire [19:0]  cw_tag,
  input  wire         cw_pad,

  // From the solver
  input  wire         err_valid,
  input  wire [1:0]   err_block,
  input  wire [127:0] err_value,
  input  wire         stat_valid,
  input  wire         stat_uncorr,
  input  wire [3:0]   stat_ncorr,
  input  wire [6:0]   stat_nerase,
  input  wire         stat_ranked,

  output reg          out_valid,
  output reg          out_first,
  output reg          out_last,
  output reg  [63:0]  out_data,
  output reg  [19:0]  out_tag,
  output reg  [3:0]   out_ncorr,
  output reg  [6:0]   out_nerase,
  output reg          out_uncorr,
  output reg          out_ranked,

  // Counter events, with out_last
  output wire         ev_cw,
  output wire         ev_uncorr,
  output wire         ev_ranked,
  output wire [3:0]   ev_ncorr,
  output wire [6:0]   ev_nerase
);

  // Correction
  reg  [127:0] corrected;
  reg  [63:0]  held_high;
  wire         correct_clk;

  rsd_clock_gate u_correct_gate (
    .clk(clk),
    .enable(err_valid),
    .scan_en(scan_en),
    .gated_clk(correct_clk)
  );

  // held_high keeps the upper word of the previous block while the next one is loaded,
  // for the padded schedule.
  always @(posedge correct_clk) begin
    corrected <= pass2_data ^ err_value;
    held_high <= corrected[127:64];
  end

  // Row of the codeword
  reg  [19:0] row_tag;
  reg         row_pad;

  wire row_start = err_valid & (err_block == 2'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_tag <= 20'd0;
      row_pad <= 1'b0;
    end else if (row_start) begin
      row_tag <= cw_tag;
      row_pad <= cw_pad;
    end
  end

  // Status
  reg         status_uncorr;
  reg  [3:0]  status_ncorr;
  reg  [6:0]  status_nerase;
  reg         status_ranked;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_uncorr <= 1'b0;
      status_ncorr <= 4'd0;
      status_nerase <= 7'd0;
      status_ranked <= 1'b0;
    end else if (stat_valid) begin
      status_uncorr <= stat_uncorr;
      status_ncorr <= stat_ncorr;
      status_nerase <= stat_nerase;
      status_ranked <= stat_ranked;
    end
  end

  // Word schedule. Word 6 follows word 5 once the status has arrived, whichever is later.
  reg        row_started;
  reg        row_started_late;
  reg        word_run;
  reg  [2:0] word_count;
  reg        words_done;
  reg        status_pending;

  wire first_go = row_pad ? row_started_late : row_started;
  wire last_go = words_done & status_pending;
  wire data_go = first_go | word_run;
  wire word_odd = ~first_go & word_count[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_started <= 1'b0;
      row_started_late <= 1'b0;
      word_run <= 1'b0;
      word_count <= 3'd0;
      words_done <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      row_started <= row_start;
      row_started_late <= row_started;
      if (first_go) begin
        word_run <= 1'b1;
        word_count <= 3'd1;
      end else if (word_run) begin
        word_run <= (word_count != 3'd5);
        word_count <= word_count + 3'd1;
      end
      if (word_run & (word_count == 3'd5)) begin
        words_done <= 1'b1;
      end else if (last_go) begin
        words_done <= 1'b0;
      end
      if (stat_valid) begin
        status_pending <= 1'b1;
      end else if (last_go) begin
        status_pending <= 1'b0;
      end
    end
  end

  // Output flops
  wire [63:0] high_word = row_pad ? held_high : corrected[127:64];
  wire [63:0] data_word = word_odd ? high_word : corrected[63:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_data <= 64'd0;
      out_tag <= 20'd0;
      out_ncorr <= 4'd0;
      out_nerase <= 7'd0;
      out_uncorr <= 1'b0;
      out_ranked <= 1'b0;
    end else begin
      out_valid <= data_go | last_go;
      out_first <= first_go;
      out_last <= last_go;
      out_tag <= (data_go | last_go) ? row_tag : 20'd0;
      out_ncorr <= last_go ? status_ncorr : 4'd0;
      out_nerase <= last_go ? status_nerase : 7'd0;
      out_uncorr <= last_go & status_uncorr;
      out_ranked <= last_go & status_ranked;
      if (data_go) begin
        out_data <= data_word;
      end else if (last_go) begin
        out_data <= {16'd0, corrected[47:0]};
      end else begin
        out_data <= 64'd0;
      end
    end
  end

  assign ev_cw = out_last;
  assign ev_uncorr = out_uncorr;
  assign ev_ranked = out_ranked;
  assign ev_ncorr = out_ncorr;
  assign ev_nerase = out_nerase;

endmodule
