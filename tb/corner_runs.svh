// Cases found by fault insertion, and register corner cases

`include "hold_runs.svh"

task automatic run_corner_case(string name, output bit found);
  found = 1'b1;
  case (name)
    "corners": run_corners();
    "hold_three": run_hold_three();
    default: found = 1'b0;
  endcase
endtask

// Erasure patterns beyond the code's 10 flags, chosen so that the final revision's
// outcome at ERASE_LIMIT 0 and 9 lies within the bound and can be predicted.
localparam int ERASE_BY_DROPOUT = 0;
localparam int ERASE_BY_QUALITY = 1;

bit corner_taken [N];

function automatic int corner_position();
  int p;
  do p = rnd_range(0, N - 1); while (corner_taken[p]);
  corner_taken[p] = 1'b1;
  return p;
endfunction

// quality 0 to 2 gives classes 5 to 3 with QUAL_THR 3, a dropout class 6
function automatic void corner_flag(int g, int p, int kind, bit wrong);
  if (kind == ERASE_BY_DROPOUT)
    ctl_mem[g][p] = {2'(rnd_range(0, 3)), 1'b1};
  else
    ctl_mem[g][p] = {2'(kind - 1), 1'b0};
  if (wrong)
    rx_mem[g][p] = cw_mem[g][p] ^ 8'(rnd_range(1, 255));
endfunction

function automatic void corner_error(int g, int p);
  rx_mem[g][p] = cw_mem[g][p] ^ 8'(rnd_range(1, 255));
endfunction

function automatic void corner_codeword(int g, int limit, int pattern);
  int positions [$];
  generate_codeword(g);
  for (int p = 0; p < position_count; p++) begin
    rx_mem[g][p] = cw_mem[g][p];
    ctl_mem[g][p] = 3'b110;
    corner_taken[p] = 1'b0;
  end

  if (limit == 0) begin
    case (pattern)
      // no erasure is kept, so the words decode on errors alone (five at most)
      0: for (int i = 0; i < 11; i++)
           corner_flag(g, corner_position(), rnd_range(0, 3), 1'b0);
      1: begin
        for (int i = 0; i < 12; i++)
          corner_flag(g, corner_position(), rnd_range(0, 3), i < 3);
        corner_error(g, corner_position());
        corner_error(g, corner_position());
      end
      // ten flags are all erased, whatever the limit
      2: for (int i = 0; i < 10; i++)
           corner_flag(g, corner_position(), rnd_range(0, 3), 1'b1);
      3: begin
        for (int i = 0; i < 24; i++)
          corner_flag(g, corner_position(), rnd_range(0, 3), i < 4);
        corner_error(g, corner_position());
      end
      default: begin
        for (int i = 0; i < 16; i++)
          corner_flag(g, corner_position(), ERASE_BY_DROPOUT, 1'b0);
        for (int i = 0; i < 5; i++)
          corner_error(g, corner_position());
      end
    endcase
    return;
  end

  case (pattern)
    // eleven dropouts: the nine lowest positions are kept and carry the errors
    0: begin
      for (int i = 0; i < 11; i++)
        positions.push_back(corner_position());
      positions.sort();
      foreach (positions[i])
        corner_flag(g, positions[i], ERASE_BY_DROPOUT, i < 9);
    end
    // classes 6, 5 and 4 are kept, class 3 is left
    1: begin
      for (int i = 0; i < 2; i++)
        corner_flag(g, corner_position(), ERASE_BY_DROPOUT, 1'b1);
      for (int i = 0; i < 3; i++)
        corner_flag(g, corner_position(), ERASE_BY_QUALITY + 0, 1'b1);
      for (int i = 0; i < 4; i++)
        corner_flag(g, corner_position(), ERASE_BY_QUALITY + 1, 1'b1);
      for (int i = 0; i < 3; i++)
        corner_flag(g, corner_position(), ERASE_BY_QUALITY + 2, 1'b0);
    end
    // ten flags are all erased, whatever the limit
    2: for (int i = 0; i < 10; i++)
         corner_flag(g, corner_position(), rnd_range(0, 3), 1'b1);
    3: begin
      for (int i = 0; i < 9; i++)
        corner_flag(g, corner_position(), ERASE_BY_DROPOUT, i < 5);
      for (int i = 0; i < 5; i++)
        corner_flag(g, corner_position(), ERASE_BY_QUALITY + 2, 1'b0);
    end
    // A wrong quality-0 symbol at position 16k + 6 outranks quality-1 flags at lower
    // positions, so it is kept and the lowest quality-1 flags fill the limit.
    default: begin
      int high = 16 * rnd_range(1, 3) + 6;
      int low;
      corner_taken[high] = 1'b1;
      corner_flag(g, high, ERASE_BY_QUALITY + 0, 1'b1);
      for (int i = 0; i < 3; i++) begin
        do low = rnd_range(0, high - 1); while (corner_taken[low]);
        corner_taken[low] = 1'b1;
        corner_flag(g, low, ERASE_BY_QUALITY + 1, 1'b0);
      end
      for (int i = 0; i < 6; i++)
        corner_flag(g, corner_position(), ERASE_BY_DROPOUT, i < 3);
      for (int i = 0; i < 2; i++)
        corner_flag(g, corner_position(), ERASE_BY_QUALITY + 2, 1'b0);
    end
  endcase
endfunction

task automatic corner_erase_section(int data_set, int limit);
  reg_write(A_ERASE_LIMIT, limit);
  stream_begin(data_set, ds_len);
  plan_aligned(cycle + 20, 8, 3);
  for (int g = stream_g0; g < stream_gend; g++)
    corner_codeword(g, limit, (g - stream_g0) % 5);
  stream_go();
  stream_wait(ds_len * 16 + 2000);
  drain(3000);
endtask

// Track 17 stops early and becomes absent. Track 4 then stalls, and track 17 comes back
// at its next data-set start exactly SKEW_LIMIT codewords past the stalled slot, while
// the other tracks are still 9 codewords short of that. Its lead alone must release the
// slot at once, and track 4 becomes absent there as it would later anyway.
localparam int CORNER_LEADER = 17;
localparam int CORNER_STALLED = 4;
localparam int CORNER_SKEW_LIMIT = 12;
localparam int CORNER_LEADER_STOP = 2;
localparam int CORNER_STALL_AT = 24;
localparam int CORNER_LAG = 9;

task automatic corner_returning_leader(int data_set);
  int g0 = data_set * ds_len;
  int stalled_g = g0 + CORNER_STALL_AT;
  int return_edge;
  int out_at = -1;

  reg_write(A_SKEW_LIMIT, CORNER_SKEW_LIMIT);
  reset_plan();
  error_budget = 10;
  clean_percent = 30;
  for (int t = 0; t < track_count; t++)
    for (int r = 0; r < set_count; r++)
      lag[t][r] = (t == CORNER_LEADER) ? 0 : CORNER_LAG * 32 + rnd_range(0, 7);
  stream_begin(data_set, ds_len + 8);
  plan_lags(cycle + 20, 16);
  silent_from[CORNER_LEADER] = g0 + CORNER_LEADER_STOP;
  silent_to[CORNER_LEADER] = g0 + ds_len;
  absent_from[CORNER_LEADER] = g0 + CORNER_LEADER_STOP;
  absent_to[CORNER_LEADER] = g0 + ds_len;
  absent_kind[CORNER_LEADER] = KIND_SKEW;
  end_g[CORNER_STALLED] = stalled_g;
  absent_from[CORNER_STALLED] = stalled_g;
  absent_kind[CORNER_STALLED] = KIND_SKEW;
  return_edge = start_edge[CORNER_LEADER][1];
  if (ds_len - CORNER_STALL_AT != CORNER_SKEW_LIMIT)
    fail("bench: the returning track does not lead the stalled slot by SKEW_LIMIT");
  stream_go();

  wait_track(CORNER_LEADER, 2 * ds_len + 1);
  wait_clk(4);
  if (next_j[CORNER_STALLED] != 2 * CORNER_STALL_AT)
    fail("bench: track 4 had not stalled when track 17 returned");
  for (int t = 0; t < track_count; t++)
    if (t != CORNER_LEADER && t != CORNER_STALLED && next_j[t] >= 2 * (CORNER_STALL_AT + CORNER_SKEW_LIMIT - 1))
      fail($sformatf("bench: track %0d leads the stalled slot by SKEW_LIMIT itself", t));
  stream_wait(8000);
  drain(3000);

  foreach (first_g[i])
    if (first_g[i] == stalled_g)
      out_at = first_edges[i];
  $display("stalled codeword out %0d cycles after the returning track's start (fixed latency %0d)",
           out_at - return_edge, latency_ref);
  if (out_at < 0 || out_at - return_edge > latency_ref + 16)
    fail($sformatf("stalled slot not released at once by the returning track's lead (word 0 at %0d, start at %0d)",
                   out_at, return_edge));
  reg_expect(A_TRACK_ABSENT, 32'h1 << CORNER_STALLED, "TRACK_ABSENT with track 4 stalled");
endtask

// After a core reset track 9 misses the first data set, so the first slot waits for it
// until the skew rule makes it absent. It starts at the second data set 6 cycles after
// the others, once they have moved the head base, and must adopt that base: it is present
// from codeword 12 on.
localparam int CORNER_LATE = 9;
localparam int CORNER_LATE_SET = 20;

task automatic corner_late_start();
  int g0;

  @(posedge clk);
  #1;
  rst_n = 1'b0;
  wait_clk(8);
  @(negedge clk);
  rst_n = 1'b1;
  wait_hclk(16);
  ds_len = 128;
  qual_thr = 1;
  erase_limit = 8;
  track_mask = '0;
  out_codewords = 0;
  sum_ncorr = 0;
  sum_nerase = 0;
  sum_uncorr = 0;
  sum_ranked = 0;
  data_set_offset = CORNER_LATE_SET;

  reg_write(A_DS_LEN, 12);
  reg_write(A_SKEW_LIMIT, 8);
  reg_write(A_IDLE_LIMIT, 0);
  reset_plan();
  error_budget = 10;
  clean_percent = 30;
  g0 = CORNER_LATE_SET * ds_len;
  for (int t = 0; t < track_count; t++)
    for (int r = 0; r < set_count; r++)
      lag[t][r] = (t == CORNER_LATE && r > 0) ? 6 : 0;
  stream_begin(CORNER_LATE_SET, 3 * ds_len);
  plan_lags(cycle + 20, 8);
  silent_from[CORNER_LATE] = g0;
  silent_to[CORNER_LATE] = g0 + ds_len;
  absent_from[CORNER_LATE] = g0;
  absent_to[CORNER_LATE] = g0 + ds_len;
  absent_kind[CORNER_LATE] = KIND_SKEW;
  stream_go();
  stream_wait(3000);
  drain(3000);
  check_totals(0, 1, 0);
  reg_expect(A_TRACK_ABSENT, 0, "TRACK_ABSENT after the late track started");
endtask

// The bridge stays in reset for the two hclk edges after hresetn rises, so none of its
// outputs may change at either edge.
task automatic corner_fabric_release();
  logic ready_after [1:4];
  logic resp_after [1:4];
  logic irq_after [1:4];
  logic [31:0] data_after [1:4];

  reg_write(A_IRQ_ENABLE, 32'h0000_0004);
  wait_hclk(4);
  if (irq !== 1'b1)
    fail("irq low with the skew release enabled");

  @(posedge hclk);
  #1;
  hresetn = 1'b0;
  wait_hclk(3);
  @(negedge hclk);
  hresetn = 1'b1;
  for (int edge_count = 1; edge_count <= 4; edge_count++) begin
    @(negedge hclk);
    ready_after[edge_count] = hreadyout;
    resp_after[edge_count] = hresp;
    irq_after[edge_count] = irq;
    data_after[edge_count] = hrdata;
  end
  for (int edge_count = 1; edge_count <= 2; edge_count++)
    if (ready_after[edge_count] !== 1'b0 || resp_after[edge_count] !== 1'b0 || irq_after[edge_count] !== 1'b0 ||
        data_after[edge_count] !== 32'h0)
      fail($sformatf("bridge left reset at hclk edge %0d after hresetn rose: hreadyout %b hresp %b irq %b",
                     edge_count, ready_after[edge_count], resp_after[edge_count], irq_after[edge_count]));
  if (ready_after[4] !== 1'b1)
    fail("hreadyout still low four hclk edges after hresetn rose");

  wait_hclk(10);
  reg_expect(A_SKEW_LIMIT, 8, "SKEW_LIMIT held through the fabric reset");
  if (irq !== 1'b1)
    fail("irq not restored after the fabric reset");
endtask

task automatic run_corners();
  reg_write(A_DS_LEN, 36);
  reg_write(A_IDLE_LIMIT, 0);
  reg_write(A_QUAL_THR, 3);
  error_budget = 10;
  clean_percent = 100;
  if (corner_wanted("erase_limit")) begin
    corner_erase_section(0, 0);
    corner_erase_section(1, 9);
  end else begin
    data_set_offset = 2;
  end

  reg_write(A_QUAL_THR, 1);
  if (corner_wanted("returning_leader")) begin
    corner_returning_leader(2);
    check_totals(0, 2, 0);
  end

  // The fabric reset expects the skew release and SKEW_LIMIT of the late start. Run alone,
  // the late start first needs a clean read for the latency reference, because its own first
  // codewords wait behind a skew release.
  if (corner_wanted("late_start")) begin
    if (latency_ref < 0) begin
      stream_begin(data_set_offset, 12);
      plan_aligned(cycle + 20, 8, 3);
      stream_go();
      stream_wait(2000);
      drain(2000);
    end
    corner_late_start();
    corner_fabric_release();
  end

  run_holds();
  if (corner_ran == 0)
    fail($sformatf("unknown case %s", corner_only));
endtask
