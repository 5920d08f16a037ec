module gsb_drain
  import gsb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    request,
  output logic                    take,
  output logic                    done,
  output logic                    done_half,

  output logic                    slice_rd,
  output logic                    slice_half,
  output logic [8:0]              slice_addr,
  input  logic [SLICES-1:0]       slice_dvalid,
  input  logic [SLICES*64-1:0]    slice_data,

  output logic                    drain_valid,
  input  logic                    drain_ready,
  output logic [SLICES*64-1:0]    drain_data,
  output logic                    drain_last,

  output logic                    busy
);

  localparam int WIDTH = SLICES * 64;

  // every read in flight has a slot of the output queue
  localparam int SLOTS = DRAIN_CREDITS + 1;

  // read issue
  logic       active;
  logic [8:0] beat;
  logic       drain_half_q;
  logic [2:0] in_use;
  logic       accept;
  logic       issue;
  logic       final_beat;
  logic       beat_clk;
  logic       read_clk;

  assign accept = drain_valid & drain_ready;

  // a slot freed by this cycle's accept is reused at once, which keeps the loop at one beat a cycle
  assign issue = active & ((in_use != 3'(SLOTS)) | accept);
  assign final_beat = beat == 9'(DRAIN_BEATS - 1);
  assign take = request & (~active | (issue & final_beat));
  assign done = issue & final_beat;
  assign done_half = drain_half_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      drain_half_q <= 1'b0;
      in_use <= 3'd0;
      slice_rd <= 1'b0;
    end else begin
      active <= take | (active & ~(issue & final_beat));
      drain_half_q <= drain_half_q ^ done;
      in_use <= in_use + 3'(issue) - 3'(accept);
      slice_rd <= issue;
    end
  end

  gsb_clock_gate u_gate_beat (
    .clk    (clk),
    .enable (issue | take | ~rst_n),
    .scan_en(scan_en),
    .gclk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      beat <= 9'd0;
    end else if (take) begin
      beat <= 9'd0;
    end else begin
      beat <= beat + 9'd1;
    end
  end

  gsb_clock_gate u_gate_read (
    .clk    (clk),
    .enable (issue),
    .scan_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    slice_addr <= beat;
    slice_half <= drain_half_q;
  end

  // last-beat tag, lined up with the slices' read latency
  logic [DRAIN_LAT:0] last_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_line <= '0;
    end else begin
      last_line <= {last_line[DRAIN_LAT-1:0], done};
    end
  end

  // output queue
  // The words wait in a ring of slots and leave through a multiplexer, so drain_ready
  // reaches only the pointers and never the data registers spread along the band.
  logic                     arrive;
  logic                     arrive_last;
  logic [SLOTS-1:0]         write_slot;
  logic [SLOTS-1:0]         read_slot;
  logic [2:0]               queued;
  logic [2:0]               queued_next;
  logic                     out_valid;
  logic [WIDTH-1:0]         slot_data [SLOTS];
  logic [SLOTS-1:0]         slot_last;
  logic [WIDTH-1:0]         out_data;
  logic                     out_last;

  assign arrive = slice_dvalid[0];
  assign arrive_last = last_line[DRAIN_LAT];
  assign queued_next = queued + 3'(arrive) - 3'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      queued <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      if (arrive) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (accept) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      queued <= queued_next;
      out_valid <= queued_next != 3'd0;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : queue_slot
    logic             slot_clk;
    logic [WIDTH-1:0] slot_q;
    logic             slot_last_q;

    gsb_clock_gate u_gate_slot (
      .clk    (clk),
      .enable (arrive & write_slot[slot]),
      .scan_en(scan_en),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= slice_data;
      slot_last_q <= arrive_last;
    end

    assign slot_data[slot] = slot_q;
    assign slot_last[slot] = slot_last_q;
  end

  always_comb begin
    out_data = '0;
    out_last = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      out_data = out_data | (slot_data[slot] & {WIDTH{read_slot[slot]}});
      out_last = out_last | (slot_last[slot] & read_slot[slot]);
    end
  end

  assign drain_valid = out_valid;
  assign drain_data = out_data;
  // the slots' last-beat flags have no reset, so the flag is shown only with its beat
  assign drain_last = out_last & out_valid;

  assign busy = active | (in_use != 3'd0);

  // checks
  credit_bound: assert property (@(posedge clk) disable iff (!rst_n)
    in_use <= 3'(SLOTS));
  queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
    queued <= 3'(SLOTS));
  queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    !arrive || (queued != 3'(SLOTS)));
  queue_valid: assert property (@(posedge clk) disable iff (!rst_n)
    out_valid == (queued != 3'd0));
  slots_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot(write_slot) && $onehot(read_slot));
  slices_agree: assert property (@(posedge clk) disable iff (!rst_n)
    (slice_dvalid == '0) || (slice_dvalid == '1));
  tag_with_data: assert property (@(posedge clk) disable iff (!rst_n)
    !arrive_last || arrive);

endmodule
