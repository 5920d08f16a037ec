module gsb_cdc (
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic       pclk,
  input  logic       rst_apb_n,

  input  logic       start_toggle,
  input  logic [7:0] launch_samples_m1,
  input  logic [3:0] launch_passes_m1,
  input  logic       launch_align,
  output logic       ack_event,
  output logic [6:0] done_delta,
  output logic       jobs_open,
  output logic       core_busy,
  output logic       core_reset,

  input  logic       core_ready,
  input  logic       busy,
  output logic       start_pending,
  output logic [7:0] job_samples_m1,
  output logic [3:0] job_passes_m1,
  output logic       job_align,
  input  logic       start_take,
  input  logic       job_done
);

  // the synchronizers have no reset and keep tracking the other side through this side's reset

  // core side
  logic start_sync;
  logic apb_alive;
  logic [1:0] start_delay;
  logic start_ref;
  logic reload;
  logic [6:0] take_count;
  logic [6:0] take_next;
  logic [6:0] take_gray;
  logic [6:0] done_count;
  logic [6:0] done_next;
  logic [6:0] done_gray;

  gsb_sync #(
    .WIDTH(1)
  ) u_sync_start (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (start_toggle),
    .q    (start_sync)
  );

  gsb_sync #(
    .WIDTH(1)
  ) u_sync_apb_reset (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_apb_n),
    .q    (apb_alive)
  );

  // The APB side clears the toggle one APB cycle after its reset flag falls. A START fired at the
  // edge where the flag falls changes the toggle with it, and two more cycles keep that change behind
  // the flag, whose path may be a cycle slower, so the START is dropped every time.
  always_ff @(posedge clk) begin
    start_delay <= {start_delay[0], start_sync};
  end

  assign reload = ~core_ready | ~apb_alive;

  always_ff @(posedge clk) begin
    if (reload | start_take) begin
      start_ref <= start_delay[1];
    end
  end

  assign start_pending = (start_delay[1] ^ start_ref) & ~reload;

  // launch fields are held still while the start is pending and are taken only with it
  assign job_samples_m1 = launch_samples_m1;
  assign job_passes_m1 = launch_passes_m1;
  assign job_align = launch_align;

  // Taken and finished jobs both cross as Gray counts, one bit per job, which the crossing's delay
  // bound keeps in order. The APB side reads the jobs still open as their difference, from the
  // same sample that clears HELD and adds to DONE_COUNT, so the three always agree.
  assign take_next = take_count + 7'(start_take);
  assign done_next = done_count + 7'(job_done);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      take_count <= 7'd0;
      take_gray <= 7'd0;
      done_count <= 7'd0;
      done_gray <= 7'd0;
    end else begin
      take_count <= take_next;
      take_gray <= take_next ^ (take_next >> 1);
      done_count <= done_next;
      done_gray <= done_next ^ (done_next >> 1);
    end
  end

  // apb side
  logic        core_alive;
  logic [14:0] core_status;
  logic [14:0] status_delay;
  logic [6:0]  take_seen;
  logic [6:0]  take_ref;
  logic [6:0]  done_seen;
  logic [6:0]  done_ref;

  gsb_sync #(
    .WIDTH(1)
  ) u_sync_core_ready (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (core_ready),
    .q    (core_alive)
  );

  gsb_sync #(
    .WIDTH(15)
  ) u_sync_core_status (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    ({busy, done_gray, take_gray}),
    .q    (core_status)
  );

  // a core reset disturbs the counts and busy on the core edge that drops core_ready, and they
  // are taken one cycle after it
  always_ff @(posedge pclk) begin
    status_delay <= core_status;
  end

  for (genvar i = 0; i < 7; i++) begin : gray_to_binary
    assign take_seen[i] = ^status_delay[6:i];
    assign done_seen[i] = ^status_delay[13:i+7];
  end

  // references and the open flag follow every cycle, and events count only while the core runs
  always_ff @(posedge pclk) begin
    take_ref <= take_seen;
    done_ref <= done_seen;
    jobs_open <= core_alive & (take_seen != done_seen);
  end

  assign ack_event = (take_seen != take_ref) & core_alive;
  assign done_delta = (done_seen - done_ref) & {7{core_alive}};
  assign core_busy = status_delay[14];
  assign core_reset = ~core_alive;

  // checks
  take_pending: assert property (@(posedge clk) disable iff (!rst_core_n)
    !start_take || start_pending);
  open_bound: assert property (@(posedge clk) disable iff (!rst_core_n)
    7'(take_count - done_count) < 7'd100);

endmodule
