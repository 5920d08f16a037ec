module gsb_ctrl
  import gsb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  output logic       core_ready,
  output logic       slice_rst_n,
  output logic       sweep,
  output logic [6:0] sweep_addr,

  input  logic [7:0] head_index,
  input  logic       head_last_sample,
  input  logic       head_first_pass,
  input  logic       head_last_pass,
  output logic       allow,
  input  logic       go,
  input  logic       pass_end,
  output logic       half,

  input  logic       tile_done,
  input  logic       tile_half,
  output logic [1:0] act_full,

  output logic       drain_request,
  input  logic       drain_take,
  input  logic       drain_done,
  input  logic       drain_done_half,

  input  logic       offs_written,
  input  logic [1:0] offs_drained,

  input  logic       offs_job_end,
  input  logic       drain_tile_end,
  output logic       job_done,

  input  logic       units_busy,
  output logic       busy
);

  // the slices start their own sweep one register later and the top waits past its end
  localparam int SWEEP_LENGTH = SWEEP_CYCLES + BAND_STAGES + 2;

  // request, take and issue registers make up the rest of the flush
  localparam int FLUSH_LINE = UPDATE_FLUSH - 3;

  // the first write into a released half reaches the slices seven cycles after the pass's
  // last beat 0 did
  localparam int RELEASE_TAP = BAND_STAGES;

  // reset and sweep
  logic       slice_rst_q;
  logic       core_ready_q;
  logic [7:0] sweep_count;
  logic       sweep_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rst_q <= 1'b0;
      core_ready_q <= 1'b0;
    end else begin
      slice_rst_q <= 1'b1;
      core_ready_q <= core_ready_q | (sweep_count == 8'(SWEEP_LENGTH - 1));
    end
  end

  gsb_clock_gate u_gate_sweep (
    .clk    (clk),
    .enable ((slice_rst_q & ~core_ready_q) | ~rst_n),
    .scan_en(scan_en),
    .gclk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!rst_n) begin
      sweep_count <= 8'd0;
    end else begin
      sweep_count <= sweep_count + 8'd1;
    end
  end

  assign core_ready = core_ready_q;
  assign slice_rst_n = slice_rst_q;
  assign sweep = slice_rst_q & ~sweep_count[7];
  assign sweep_addr = sweep_count[6:0];

  // dispatch rules
  logic [1:0] grad_clean;
  logic       dispatch_half;
  logic       short_job;
  logic [5:0] offs_outstanding;
  logic [1:0] offs_pending;
  logic       first_sample;
  logic       rule_tile;
  logic       rule_offset_drain;
  logic       rule_offset_order;

  assign first_sample = head_index == 8'd0;

  // rule 1: a pass starts on a loaded activation half and a clean gradient half
  assign rule_tile = ~first_sample | (act_full[dispatch_half] & grad_clean[dispatch_half]);

  // rule 4: a first pass writes an offset memory only after its drain
  assign rule_offset_drain = ~head_first_pass | ~offs_pending[head_index[7]];

  // rule 5: a short job's next pass waits for the previous pass's offset writes
  assign rule_offset_order = ~first_sample | head_first_pass | ~short_job | (offs_outstanding == 6'd0);

  assign allow = rule_tile & rule_offset_drain & rule_offset_order;
  assign half = dispatch_half;

  logic claim;
  logic pass_done;
  logic pend_low;
  logic pend_high;

  assign claim = go & first_sample;
  assign pass_done = go & head_last_sample;
  assign pend_low = go & head_last_pass & ((head_index == 8'd127) | (head_last_sample & ~head_index[7]));
  assign pend_high = go & head_last_pass & head_last_sample & head_index[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grad_clean <= 2'b11;
      dispatch_half <= 1'b0;
      short_job <= 1'b0;
      offs_outstanding <= 6'd0;
      offs_pending <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (drain_done && (drain_done_half == 1'(h))) begin
          grad_clean[h] <= 1'b1;
        end else if (claim && (dispatch_half == 1'(h))) begin
          grad_clean[h] <= 1'b0;
        end
      end
      dispatch_half <= dispatch_half ^ pass_done;
      short_job <= pass_done ? (head_index < 8'(OFFSET_SHORT_JOB - 1)) : short_job;
      offs_outstanding <= offs_outstanding + 6'(go) - 6'(offs_written);
      offs_pending[0] <= pend_low | (offs_pending[0] & ~offs_drained[0]);
      offs_pending[1] <= pend_high | (offs_pending[1] & ~offs_drained[1]);
    end
  end

  // flush line, tile release and drain requests
  logic [FLUSH_LINE-1:0] flush_line;
  logic [1:0]            drain_pending;
  logic                  release_half;
  logic                  tile_release;
  logic                  drain_add;

  assign tile_release = flush_line[RELEASE_TAP];
  assign drain_add = flush_line[FLUSH_LINE-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_line <= '0;
      drain_pending <= 2'd0;
      release_half <= 1'b0;
      act_full <= 2'b00;
    end else begin
      flush_line <= {flush_line[FLUSH_LINE-2:0], pass_end};
      drain_pending <= drain_pending + 2'(drain_add) - 2'(drain_take);
      release_half <= release_half ^ tile_release;
      for (int h = 0; h < 2; h++) begin
        if (tile_done && (tile_half == 1'(h))) begin
          act_full[h] <= 1'b1;
        end else if (tile_release && (release_half == 1'(h))) begin
          act_full[h] <= 1'b0;
        end
      end
    end
  end

  assign drain_request = drain_pending != 2'd0;

  // jobs delivered on both output streams
  // A job is done once its last offset word and the last beat of its last tile have both been
  // taken. The two streams run independently, so each keeps its own count of finished jobs and
  // the done pulse follows the one behind.
  logic [3:0]        tile_last_pass;
  logic [2:0]        tile_write;
  logic [2:0]        tile_read;
  logic              drain_job_end;
  logic signed [3:0] offs_lead;

  assign drain_job_end = drain_tile_end & tile_last_pass[tile_read[1:0]];
  assign job_done = (offs_job_end & drain_job_end)
                  | (offs_job_end & (offs_lead < 0))
                  | (drain_job_end & (offs_lead > 0));

  always_ff @(posedge clk) begin
    if (pass_done) begin
      tile_last_pass[tile_write[1:0]] <= head_last_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_write <= 3'd0;
      tile_read <= 3'd0;
      offs_lead <= 4'sd0;
    end else begin
      tile_write <= tile_write + 3'(pass_done);
      tile_read <= tile_read + 3'(drain_tile_end);
      offs_lead <= offs_lead + 4'(offs_job_end) - 4'(drain_job_end);
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= units_busy | (|flush_line) | drain_request | (offs_outstanding != 6'd0) | (|offs_pending);
    end
  end

  // checks
  two_drains: assert property (@(posedge clk) disable iff (!rst_n)
    drain_pending <= 2'd2);
  tile_into_free: assert property (@(posedge clk) disable iff (!rst_n)
    !tile_done || !act_full[tile_half]);
  release_full: assert property (@(posedge clk) disable iff (!rst_n)
    !tile_release || act_full[release_half]);
  drain_in_use: assert property (@(posedge clk) disable iff (!rst_n)
    !drain_done || !grad_clean[drain_done_half]);
  offs_count: assert property (@(posedge clk) disable iff (!rst_n)
    !offs_written || (offs_outstanding != 6'd0));
  tiles_in_flight: assert property (@(posedge clk) disable iff (!rst_n)
    3'(tile_write - tile_read) <= 3'd4);
  tile_ended: assert property (@(posedge clk) disable iff (!rst_n)
    !drain_tile_end || (tile_write != tile_read));
  stream_lead: assert property (@(posedge clk) disable iff (!rst_n)
    (offs_lead > -4'sd7) && (offs_lead < 4'sd7));
  quiet_sweep: assert property (@(posedge clk) disable iff (!rst_n)
    core_ready_q || !(go || drain_take || tile_done));

endmodule
